module drv_carrier_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] block_time,
  input  logic [39:0] time_lead,
  input  logic [39:0] time_after,
  input  logic        start_valid,
  input  logic [2:0]  start_queue,
  input  logic [2:0]  start_entry,
  input  logic [39:0] start_time,
  input  logic [23:0] frequency,
  input  logic [23:0] frame_phase,
  input  logic [7:0]  queue_release,
  output logic        write_valid,
  output logic [2:0]  write_queue,
  output logic [39:0] write_time,
  output logic [23:0] write_phase,
  output logic [23:0] write_frequency,
  output logic [2:0]  write_entry,
  output logic        write_late,
  output logic        write_due,
  output logic        busy
);

  logic        s_valid;
  logic [2:0]  s_queue;
  logic [2:0]  s_entry;
  logic [39:0] s_time;
  logic [20:0] m_lead_low;
  logic [19:0] m_lead_high;
  logic [19:0] m_lead_high_borrowed;
  logic        s_borrow;
  logic        s_low_small;
  logic        s_high_sign;
  logic        s_high_zero;
  logic        s_high_borrowed_sign;
  logic        s_high_borrowed_zero;
  logic        s_late;
  logic [39:0] s_base;
  logic        s_forward;
  logic        s_forward_l1;

  logic        l0_valid;
  logic [2:0]  l0_queue;
  logic [2:0]  l0_entry;
  logic [39:0] l0_base;
  logic        l0_late;
  logic [39:0] l0_last;
  logic        l0_use_last;
  logic        l0_behind;
  logic [39:0] l0_release;
  logic [39:0] l0_last_next;

  logic [39:0] last_release [8];
  logic [2:0]  pending [8];

  logic        l1_valid;
  logic [2:0]  l1_queue;
  logic [2:0]  l1_entry;
  logic [39:0] l1_release;
  logic        l1_late;
  logic [22:0] product_rows [23];
  logic [22:0] level1 [16];
  logic [22:0] level2 [11];
  logic [22:0] level3 [8];

  logic        l2_valid;
  logic [2:0]  l2_queue;
  logic [2:0]  l2_entry;
  logic [39:0] l2_release;
  logic        l2_late;
  logic [23:0] l2_frequency;
  logic [22:0] l2_rows [8];
  logic [23:0] phase_rows [9];
  logic [23:0] level4 [6];
  logic [23:0] level5 [4];
  logic [23:0] level6 [3];
  logic [23:0] level7 [2];

  logic        l3_valid;
  logic [2:0]  l3_queue;
  logic [2:0]  l3_entry;
  logic [39:0] l3_release;
  logic        l3_late;
  logic [23:0] l3_frequency;
  logic [23:0] l3_sum;
  logic [23:0] l3_carry;
  logic        l3_due;

  // modular time order: a is earlier than b when bit 39 of a - b is set
  function automatic logic earlier(logic [39:0] a, logic [39:0] b);
    return 1'((a - b) >> 39);
  endfunction

  function automatic logic [22:0] carry23(logic [22:0] a, logic [22:0] b, logic [22:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [23:0] carry24(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // stage s: release no earlier than the pipeline allows

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_queue <= start_queue;
    s_entry <= start_entry;
    s_time <= start_time;
  end

  // the earliest release is five cycles after stage s, which is time_lead there. a start is late when its
  // lead at stage m, a cycle before, is under six. bit 39 of lead - 6 is taken without a carry chain from
  // the lead's halves, which are worked out for either borrow and registered as the few flags it needs.
  assign m_lead_low = {1'b0, start_time[19:0]} - {1'b0, block_time[19:0]};
  assign m_lead_high = start_time[39:20] - block_time[39:20];
  assign m_lead_high_borrowed = start_time[39:20] + ~block_time[39:20];

  always_ff @(posedge clk) begin
    s_borrow <= m_lead_low[20];
    s_low_small <= (m_lead_low[19:3] == 17'd0) & (m_lead_low[2:0] < 3'd6);
    s_high_sign <= m_lead_high[19];
    s_high_zero <= m_lead_high[18:0] == 19'd0;
    s_high_borrowed_sign <= m_lead_high_borrowed[19];
    s_high_borrowed_zero <= m_lead_high_borrowed[18:0] == 19'd0;
  end

  assign s_late = s_borrow ? s_high_borrowed_sign ^ (s_high_borrowed_zero & s_low_small)
                           : s_high_sign ^ (s_high_zero & s_low_small);
  assign s_base = s_late ? time_lead : s_time;
  assign s_forward = l0_valid & (l0_queue == s_queue);
  assign s_forward_l1 = l1_valid & (l1_queue == s_queue);

  // stage l0: one cycle after the previous start of the same queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    l0_queue <= s_queue;
    l0_entry <= s_entry;
    l0_base <= s_base;
    l0_late <= s_late;
    l0_use_last <= s_forward | (pending[s_queue] != 3'd0);
  end

  // the last release of each queue is kept from stage l1, and the two starts ahead are forwarded
  always_ff @(posedge clk) begin
    if (s_forward) begin
      l0_last <= l0_release;
    end else if (s_forward_l1) begin
      l0_last <= l1_release;
    end else begin
      l0_last <= last_release[s_queue];
    end
  end

  // the next free release of the queue, with no carry through all 40 bits
  assign l0_last_next = {l0_last[39:20] + {19'd0, &l0_last[19:0]}, l0_last[19:0] + 20'd1};
  assign l0_behind = l0_use_last & !earlier(l0_last, l0_base);
  assign l0_release = l0_behind ? l0_last_next : l0_base;

  always_ff @(posedge clk) begin
    if (l1_valid) last_release[l1_queue] <= l1_release;
  end

  // starts between stage l0 and their release, so that a stale last release is never used
  for (genvar q = 0; q < 8; q++) begin : gen_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[q] <= 3'd0;
      end else begin
        pending[q] <= pending[q] + {2'd0, l0_valid && l0_queue == 3'(q)} - {2'd0, queue_release[q]};
      end
    end
  end

  // stage l1: partial products of freq * release, low 23 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= l0_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_queue <= l0_queue;
    l1_entry <= l0_entry;
    l1_release <= l0_release;
    l1_late <= l0_late | l0_behind;
  end

  always_comb begin
    for (int i = 0; i < 23; i++) product_rows[i] = l1_release[i] ? (frequency[22:0] << i) : 23'd0;

    for (int k = 0; k < 7; k++) begin
      level1[2*k] = product_rows[3*k] ^ product_rows[3*k+1] ^ product_rows[3*k+2];
      level1[2*k+1] = carry23(product_rows[3*k], product_rows[3*k+1], product_rows[3*k+2]);
    end
    level1[14] = product_rows[21];
    level1[15] = product_rows[22];

    for (int k = 0; k < 5; k++) begin
      level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      level2[2*k+1] = carry23(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[10] = level1[15];

    for (int k = 0; k < 3; k++) begin
      level3[2*k] = level2[3*k] ^ level2[3*k+1] ^ level2[3*k+2];
      level3[2*k+1] = carry23(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
  end

  // stage l2: twice the product plus the frame phase, to two rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_queue <= l1_queue;
    l2_entry <= l1_entry;
    l2_release <= l1_release;
    l2_late <= l1_late;
    l2_frequency <= frequency;
    for (int r = 0; r < 8; r++) l2_rows[r] <= level3[r];
  end

  always_comb begin
    for (int r = 0; r < 8; r++) phase_rows[r] = {l2_rows[r], 1'b0};
    phase_rows[8] = frame_phase;

    for (int k = 0; k < 3; k++) begin
      level4[2*k] = phase_rows[3*k] ^ phase_rows[3*k+1] ^ phase_rows[3*k+2];
      level4[2*k+1] = carry24(phase_rows[3*k], phase_rows[3*k+1], phase_rows[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      level5[2*k] = level4[3*k] ^ level4[3*k+1] ^ level4[3*k+2];
      level5[2*k+1] = carry24(level4[3*k], level4[3*k+1], level4[3*k+2]);
    end

    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = carry24(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];

    level7[0] = level6[0] ^ level6[1] ^ level6[2];
    level7[1] = carry24(level6[0], level6[1], level6[2]);
  end

  // stage l3: final add, written into the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_queue <= l2_queue;
    l3_entry <= l2_entry;
    l3_release <= l2_release;
    l3_late <= l2_late;
    l3_frequency <= l2_frequency;
    l3_sum <= level7[0];
    l3_carry <= level7[1];
  end

  // a start is written no earlier than its release time, so it is due at once only when that time is the next
  // block time. the check is made a cycle ahead, against the time after next.
  always_ff @(posedge clk) begin
    l3_due <= l2_release == time_after;
  end

  assign write_valid = l3_valid;
  assign write_queue = l3_queue;
  assign write_time = l3_release;
  assign write_phase = l3_sum + l3_carry;
  assign write_frequency = l3_frequency;
  assign write_entry = l3_entry;
  assign write_late = l3_late;
  assign write_due = l3_due;

  // busy in a register, from the valid bits that each stage takes next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start_valid | s_valid | l0_valid | l1_valid | l2_valid;
    end
  end

endmodule
