module drv_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        set,
  input  logic [39:0] set_value,
  input  logic        set_carry,
  output logic [39:0] block_time,
  output logic [39:0] time_next,
  output logic [39:0] time_after,
  output logic [39:0] time_lead,
  output logic        tick
);

  logic        running;
  logic        advance;
  logic        low_full;
  logic        lead_full;
  logic [20:0] lead_low;
  logic        lead_carry;
  logic [39:0] lead_after;

  // block time 0 in the first cycle with cmd_ready high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  assign advance = running | start;

  // time_next counts in two halves, the upper one stepping on a flag that the lower half sets a cycle ahead.
  // a set loads time_next only, so the old time base runs on for one more cycle in block_time, while cmd_ready
  // is still low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_time <= 40'd0;
      time_next <= 40'd1;
      low_full <= 1'b0;
    end else if (set) begin
      block_time <= time_next;
      time_next[39:20] <= set_value[39:20] + {19'd0, set_carry};
      time_next[19:0] <= set_value[19:0];
      low_full <= &set_value[19:0];
    end else if (advance) begin
      block_time <= time_next;
      time_next <= time_after;
      low_full <= time_after[19:0] == 20'hfffff;
    end
  end

  assign time_after = {time_next[39:20] + {19'd0, low_full}, time_next[19:0] + 20'd1};

  // block time plus five, the earliest release of a start at the carrier phase's first stage, counted in the
  // same way. it is wrong in the one cycle after a set, while no start is in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_lead <= 40'd5;
      lead_full <= 1'b0;
    end else if (set) begin
      time_lead[39:20] <= set_value[39:20] + {19'd0, set_carry | lead_carry};
      time_lead[19:0] <= lead_low[19:0];
      lead_full <= &lead_low[19:0];
    end else if (advance) begin
      time_lead <= lead_after;
      lead_full <= lead_after[19:0] == 20'hfffff;
    end
  end

  assign lead_low = {1'b0, set_value[19:0]} + 21'd4;
  assign lead_carry = lead_low[20];
  assign lead_after = {time_lead[39:20] + {19'd0, lead_full}, time_lead[19:0] + 20'd1};

  assign tick = block_time[36:0] == 37'd0;

endmodule
