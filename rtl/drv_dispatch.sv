module drv_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic [1:0]       due_next,
  input  logic [1:0][2:0]  lag_next,
  input  logic [1:0][23:0] release_phase,
  input  logic [1:0][23:0] head_frequency,
  input  logic [1:0][2:0]  head_entry,
  input  logic [1:0]       head_late,
  output logic [1:0]       released,
  output logic             st_valid,
  output logic             st_tone,
  output logic [2:0]       st_entry,
  output logic [23:0]      st_phase,
  output logic [23:0]      st_freq,
  output logic             late_event
);

  logic [1:0]       due;
  logic [1:0][2:0]  lag;
  logic [1:0]       head_release;
  logic             tone;
  logic             launch;
  logic             tone0_last;
  logic [2:0]       excused_lag;

  // the heads' due flags, which equal the queues' own registers and are merged with them in synthesis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= 2'b00;
    end else begin
      due <= due_next;
    end
  end

  // tone 0 wins, and the tone 1 start of an echo gate follows a cycle later
  assign head_release[0] = due[0];
  assign head_release[1] = due[1] & !due[0];

  always_ff @(posedge clk) begin
    lag <= lag_next;
  end

  assign launch = |head_release;
  assign tone = head_release[1];

  // a tone 1 start held one cycle behind tone 0 of its lane is not late
  assign excused_lag = {2'b00, tone & tone0_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_tone <= 1'b0;
      st_entry <= 3'd0;
      st_phase <= 24'd0;
      st_freq <= 24'd0;
      late_event <= 1'b0;
      tone0_last <= 1'b0;
    end else begin
      st_valid <= launch;
      st_tone <= tone;
      st_entry <= launch ? head_entry[tone] : 3'd0;
      st_phase <= launch ? release_phase[tone] : 24'd0;
      st_freq <= launch ? head_frequency[tone] : 24'd0;
      late_event <= launch & (head_late[tone] | (tone & (lag[1] > excused_lag)));
      tone0_last <= head_release[0];
    end
  end

  // releases as seen by the credits and the carrier phase's pending counts, a cycle late, which only keeps a
  // place taken for one more cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 2'b00;
    end else begin
      released <= head_release;
    end
  end

  // only a tone 1 head ever waits, because tone 0 leaves as soon as it is due and every start reaches its
  // queue's head by its time. the registered reset starts unknown, so the check also waits for the reset pin.
  always @(posedge clk) begin
    assert (!core_rst_n || !rst_n || !head_release[0] || lag[0] == 3'd0);
  end

endmodule
