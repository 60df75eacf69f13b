module drv_start_queue #(
  parameter bit WAITS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [39:0] time_next,
  input  logic [39:0] time_after,
  input  logic        write,
  input  logic [39:0] write_time,
  input  logic [23:0] write_phase,
  input  logic [23:0] write_frequency,
  input  logic [2:0]  write_entry,
  input  logic        write_late,
  input  logic        write_due,
  input  logic        priority_due_next,
  output logic        due_next,
  output logic [2:0]  lag_next,
  output logic [23:0] release_phase,
  output logic [23:0] head_frequency,
  output logic [2:0]  head_entry,
  output logic        head_late
);

  localparam int DEPTH = 4;

  logic [2:0]  count;
  logic [2:0]  count_after;
  logic [39:0] slot_time [DEPTH];
  logic [23:0] slot_phase [DEPTH];
  logic [23:0] slot_frequency [DEPTH];
  logic [2:0]  slot_entry [DEPTH];
  logic        slot_late [DEPTH];
  logic [39:0] queue_time;
  logic [3:0]  at_time;
  logic [3:0]  reached;
  logic [2:0]  slot_lag [DEPTH];
  logic        first_due;
  logic        second_due;
  logic        due;
  logic        priority_due;
  logic        head_release;

  function automatic logic [23:0] carry24(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // modular time order: a is earlier than b when bit 39 of a - b is set
  function automatic logic earlier(logic [39:0] a, logic [39:0] b);
    return 1'((a - b) >> 39);
  endfunction

  // phase + 2 * frequency * lag, through two carry-save levels
  function automatic logic [23:0] advance(logic [23:0] phase, logic [23:0] frequency, logic [2:0] lag);
    logic [23:0] rows [4];
    logic [23:0] sum;
    logic [23:0] carry;
    rows[0] = phase;
    for (int b = 0; b < 3; b++) rows[b+1] = lag[b] ? (frequency << (b + 1)) : 24'd0;
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = carry24(rows[0], rows[1], rows[2]);
    return (sum ^ carry ^ rows[3]) + carry24(sum, carry, rows[3]);
  endfunction

  assign count_after = count - {2'd0, head_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_after + {2'd0, write};
    end
  end

  // shift towards the head, write behind the last
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write && count_after == 3'(k)) begin
        slot_time[k] <= write_time;
        slot_phase[k] <= write_phase;
        slot_frequency[k] <= write_frequency;
        slot_entry[k] <= write_entry;
        slot_late[k] <= write_late;
      end else if (head_release && k < DEPTH - 1) begin
        slot_time[k] <= slot_time[k+1];
        slot_phase[k] <= slot_phase[k+1];
        slot_frequency[k] <= slot_frequency[k+1];
        slot_entry[k] <= slot_entry[k+1];
        slot_late[k] <= slot_late[k+1];
      end
    end
  end

  // a copy of the next block time for this queue's compares, kept beside its slots, so that the timer's own
  // does not cross the die to every queue. it follows the timer whenever the queue holds or takes a start.
  always_ff @(posedge clk) begin
    if (write || count_after != 3'd0) queue_time <= time_after;
  end

  // a start is written no earlier than its time, and the next block time steps by one, so each slot's time is
  // reached when it equals the next block time, and stays so. the written start comes with its flag worked out.
  for (genvar k = 0; k < DEPTH; k++) begin : gen_reached
    assign at_time[k] = slot_time[k] == queue_time;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (!rst_n) begin
        reached[k] <= 1'b0;
      end else if (write && count_after == 3'(k)) begin
        reached[k] <= write_due;
      end else if (head_release && k < DEPTH - 1) begin
        reached[k] <= reached[k+1] | at_time[k+1];
      end else begin
        reached[k] <= reached[k] | at_time[k];
      end
    end
  end

  // low bits of each slot's lag behind the next block time, stepped with it, so the phase correction starts
  // from registers
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write && count_after == 3'(k)) begin
        slot_lag[k] <= time_next[2:0] + 3'd1 - write_time[2:0];
      end else if (head_release && k < DEPTH - 1) begin
        slot_lag[k] <= slot_lag[k+1] + 3'd1;
      end else begin
        slot_lag[k] <= slot_lag[k] + 3'd1;
      end
    end
  end

  // the next head's due flag and lag, for each candidate before the choice
  assign first_due = reached[0] | at_time[0];
  assign second_due = reached[1] | at_time[1];

  always_comb begin
    if (count_after == 3'd0) begin
      due_next = write & write_due;
      lag_next = 3'd0;
    end else if (head_release) begin
      due_next = second_due;
      lag_next = slot_lag[1];
    end else begin
      due_next = first_due;
      lag_next = slot_lag[0];
    end
  end

  // the head leaves when it is due and the other tone's queue of the lane, if it has priority, is not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= 1'b0;
      priority_due <= 1'b0;
    end else begin
      due <= due_next;
      priority_due <= priority_due_next;
    end
  end

  assign head_release = due & !priority_due;

  // carrier phase if the head leaves in this cycle. a head of a tone 1 queue may wait behind tone 0, so its
  // phase is advanced by 2 * frequency for each cycle past its time, worked out a cycle ahead for both
  // candidates and registered.
  if (WAITS) begin : gen_waits
    logic [23:0] first_phase;
    logic [23:0] second_phase;
    logic [23:0] phase_next;
    logic [23:0] phase;

    assign first_phase = advance(slot_phase[0], slot_frequency[0], slot_lag[0]);
    assign second_phase = advance(slot_phase[1], slot_frequency[1], slot_lag[1]);

    always_comb begin
      if (count_after == 3'd0) begin
        phase_next = write_phase;
      end else if (head_release) begin
        phase_next = second_phase;
      end else begin
        phase_next = first_phase;
      end
    end

    always_ff @(posedge clk) begin
      phase <= phase_next;
    end

    assign release_phase = phase;
  end else begin : gen_first
    assign release_phase = slot_phase[0];
  end
  assign head_frequency = slot_frequency[0];
  assign head_entry = slot_entry[0];
  assign head_late = slot_late[0];

  // a tone 1 head waits for at most four tone 0 releases, because a queue refills no faster than its pipeline.
  // the registered reset starts unknown, so the checks also wait for the reset pin.
  always @(posedge clk) begin
    assert (!core_rst_n || !rst_n || !due_next || count_after == 3'd0
            || ((time_next - (head_release ? slot_time[1] : slot_time[0])) >> 3) == 40'd0);
    assert (!core_rst_n || !rst_n || !write || (write_time - time_next) < 40'h80_0000_0000);
    assert (!core_rst_n || !rst_n || !write || write_due == (write_time == time_next));
    assert (!core_rst_n || !rst_n || count_after == 3'd0
            || due_next == !earlier(time_next, head_release ? slot_time[1] : slot_time[0]));
    assert (!core_rst_n || !rst_n || count_after == 3'd0
            || lag_next == 3'(time_next - (head_release ? slot_time[1] : slot_time[0])));
    assert (!core_rst_n || !rst_n || !head_release || count != 3'd0);
    assert (!core_rst_n || !rst_n || !write || count_after != 3'(DEPTH));
  end

endmodule
