module drv_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,
  input  logic         clear_done,
  input  logic         tick,
  input  logic [7:0]   queue_release,
  input  logic         downstream_busy,
  output logic         time_set,
  output logic         time_load,
  output logic [39:0]  time_set_value,
  output logic         time_set_carry,
  input  logic         frame_request,
  input  logic         frame_write,
  input  logic [5:0]   frame_index,
  input  logic [23:0]  frame_value,
  output logic [6:0]   map_target,
  input  logic         map_hit,
  input  logic [5:0]   map_frame,
  output logic         op_valid,
  output logic         op_set,
  output logic         op_read,
  output logic [5:0]   op_frame,
  output logic [23:0]  op_operand,
  output logic [39:0]  op_time,
  output logic         start_valid,
  output logic [5:0]   start_frame,
  output logic [2:0]   start_queue,
  output logic [2:0]   start_entry,
  output logic [39:0]  start_time,
  output logic         reserved_event,
  output logic         miss_event,
  output logic         order_event
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  // modular time order: a is earlier than b when bit 39 of a - b is set
  function automatic logic earlier(logic [39:0] a, logic [39:0] b);
    return 1'((a - b) >> 39);
  endfunction

  logic         transfer;
  logic [1:0]   pin_kind;
  logic [2:0]   pin_queue;
  logic         pin_start;
  logic         pin_timer;
  logic         take_pin;
  logic         timer_clear;
  logic         ready_next;

  logic [2:0]   credit [8];
  logic [2:0]   credit_base [8];
  logic [7:0]   take;
  logic [7:0]   credit_some;
  logic [7:0]   credit_two;
  logic [7:0]   credit_full;
  logic         credits_some;
  logic         credits_full;
  logic         timer_inside;
  logic         timer_held;
  logic         timer_ok;

  logic         i0_valid;
  logic         i0_timer;
  logic         i0_credit;
  logic         i0_present;
  logic [127:0] i0_data;
  logic         i0_high_bits;
  logic [1:0]   i0_kind;
  logic [2:0]   i0_queue;
  logic         i0_reserved;
  logic         previous_present;
  logic         previous_transfer;
  logic         first_presented;
  logic [20:0]  presented_load;
  logic [39:0]  presented_time;
  logic         presented_carry;
  logic [39:0]  presented_time_next;
  logic         presented_carry_next;

  logic         slot_cycle;
  logic         i0_slot;
  logic         d_slot;

  logic         d_valid;
  logic         d_timer_hold;
  logic         d_gate;
  logic         d_timer;
  logic         d_reserved;
  logic         d_credit;
  logic [39:0]  d_value;
  logic         d_carry;
  logic         d_update_valid;
  logic         d_broadcast;
  logic [6:0]   d_target;
  logic [23:0]  d_delta;
  logic         d_start_valid;
  logic [5:0]   d_start_frame;
  logic [2:0]   d_start_queue;
  logic [2:0]   d_start_entry;
  logic         d_wait;
  logic         d_leave;
  logic         d_return;

  logic         m_word;
  logic         m_access;
  logic         m_valid;
  logic [39:0]  m_time;
  logic         m_update_valid;
  logic         m_broadcast;
  logic [5:0]   m_frame;
  logic [23:0]  m_delta;
  logic         m_start_valid;
  logic [5:0]   m_start_frame;
  logic [2:0]   m_start_queue;
  logic [2:0]   m_start_entry;
  logic [39:0]  last_time;
  logic         last_valid;
  logic         last_touched;

  // link pins
  assign transfer = cmd_valid & cmd_ready;
  assign pin_kind = cmd_data[41:40];
  assign pin_queue = {cmd_data[83:82], cmd_data[84]};
  assign pin_start = (pin_kind == 2'd0) & cmd_data[75];
  assign pin_timer = pin_kind == 2'd1;
  assign take_pin = transfer & pin_start;

  // credits count the free places of each queue. a start that crosses the pins is taken off the count from the
  // link register a cycle later, and off the count's flags at once, so the pins meet no arithmetic. the flags
  // read only the start and queue fields there, so a reserved word with the start bit set lowers them for one
  // cycle, which only holds the link.
  assign i0_queue = {i0_data[83:82], i0_data[84]};

  for (genvar q = 0; q < 8; q++) begin : gen_credit
    assign credit_base[q] = credit[q]
                          - {2'd0, i0_credit && i0_queue == 3'(q)}
                          + {2'd0, queue_release[q]}
                          + {2'd0, d_return && d_start_queue == 3'(q)};
    assign take[q] = transfer && cmd_data[75] && pin_queue == 3'(q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[q] <= QUEUE_DEPTH;
      end else begin
        credit[q] <= credit_base[q];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_some[q] <= 1'b1;
        credit_two[q] <= 1'b1;
        credit_full[q] <= 1'b1;
      end else if (take[q]) begin
        credit_some[q] <= credit_base[q] > 3'd1;
        credit_two[q] <= credit_base[q] > 3'd2;
        credit_full[q] <= 1'b0;
      end else begin
        credit_some[q] <= credit_base[q] != 3'd0;
        credit_two[q] <= credit_base[q] > 3'd1;
        credit_full[q] <= credit_base[q] == QUEUE_DEPTH;
      end
    end
  end

  assign credits_some = &credit_some;
  assign credits_full = &credit_full;

  // cmd_ready, looking ahead at the word at the pins, of which only the kind, start and queue fields are read,
  // the start bit as the flags read it.
  // the timer-set terms come from registers, so a timer-set word is let in a cycle later than the state behind
  // them would allow, and the link is opened two cycles after one has left, once the timer has loaded it. a
  // reserved timer-set word is let in without the wait once it has been held for two cycles.
  assign timer_clear = credits_full & !downstream_busy & !i0_valid & !d_valid & !m_valid;
  assign timer_inside = i0_timer | (d_valid & d_timer_hold & !d_leave) | time_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_held <= 1'b0;
      timer_ok <= 1'b0;
      time_load <= 1'b0;
    end else begin
      timer_held <= timer_inside;
      time_load <= time_set;
      timer_ok <= !transfer & ((timer_clear & !d_slot) | (i0_present & !i0_valid & i0_high_bits));
    end
  end

  always_comb begin
    if (!cmd_valid) begin
      ready_next = credits_some;
    end else if (cmd_ready) begin
      ready_next = !pin_timer & credits_some & (!cmd_data[75] | credit_two[pin_queue]);
    end else if (pin_timer) begin
      ready_next = timer_ok;
    end else begin
      ready_next = !cmd_data[75] | credit_some[pin_queue];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= clear_done & !frame_request & !i0_timer & !timer_held & ready_next;
    end
  end

  // link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
      i0_timer <= 1'b0;
      i0_credit <= 1'b0;
      i0_present <= 1'b0;
      previous_present <= 1'b0;
      previous_transfer <= 1'b0;
    end else begin
      i0_valid <= transfer;
      i0_timer <= transfer & pin_timer;
      i0_credit <= take_pin;
      i0_present <= cmd_valid;
      previous_present <= i0_present;
      previous_transfer <= i0_valid;
    end
  end

  always_ff @(posedge clk) begin
    i0_data <= cmd_data;
  end

  assign i0_kind = i0_data[41:40];
  assign i0_high_bits = |i0_data[127:42];
  assign i0_reserved = i0_kind[1]
                     | ((i0_kind == 2'd0) & ((|i0_data[127:88]) | (i0_data[42] & !i0_data[43] & i0_data[50])))
                     | ((i0_kind == 2'd1) & i0_high_bits);

  // time that the word at the link register would load into time_next in the next cycle, counted on from its
  // first presentation, which the link register sees one cycle late. it counts in two 20-bit halves, with a
  // carry into the upper half that is added a cycle later, so no carry chain is longer than 20 bits.
  assign first_presented = i0_present & (!previous_present | previous_transfer);
  assign presented_load = {1'b0, i0_data[19:0]} + 21'd4;

  always_comb begin
    if (first_presented) begin
      presented_time_next = {i0_data[39:20], presented_load[19:0]};
      presented_carry_next = presented_load[20];
    end else begin
      presented_time_next = {presented_time[39:20] + {19'd0, presented_carry}, presented_time[19:0] + 20'd1};
      presented_carry_next = &presented_time[19:0];
    end
  end

  always_ff @(posedge clk) begin
    presented_time <= presented_time_next;
    presented_carry <= presented_carry_next;
  end

  // frame store access slot, two cycles behind its cycle with cmd_ready low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= 1'b0;
      i0_slot <= 1'b0;
      d_slot <= 1'b0;
    end else begin
      slot_cycle <= frame_request;
      i0_slot <= slot_cycle;
      d_slot <= i0_slot;
    end
  end

  // decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_timer_hold <= 1'b0;
      d_gate <= 1'b0;
      d_timer <= 1'b0;
      d_reserved <= 1'b0;
      d_credit <= 1'b0;
    end else if (i0_valid) begin
      d_valid <= 1'b1;
      d_timer_hold <= i0_timer;
      d_gate <= (i0_kind == 2'd0) & !i0_reserved;
      d_timer <= (i0_kind == 2'd1) & !i0_reserved;
      d_reserved <= i0_reserved;
      d_credit <= i0_credit;
    end else if (d_leave) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (i0_valid) begin
      d_update_valid <= i0_data[42];
      d_broadcast <= i0_data[43];
      d_target <= i0_data[50:44];
      d_delta <= i0_data[74:51];
      d_start_valid <= i0_data[75];
      d_start_frame <= i0_data[81:76];
      d_start_queue <= i0_queue;
      d_start_entry <= i0_data[87:85];
    end
  end

  // a waiting timer-set word keeps counting in the same way, so it sets the time of its first presentation
  // whenever it leaves. the count runs on until the next word, because the timer loads it a cycle after the
  // word has left.
  always_ff @(posedge clk) begin
    if (i0_valid) begin
      d_value <= (i0_kind == 2'd1) ? presented_time_next : i0_data[39:0];
      d_carry <= (i0_kind == 2'd1) & presented_carry_next;
    end else if (d_timer) begin
      d_value <= {d_value[39:20] + {19'd0, d_carry}, d_value[19:0] + 20'd1};
      d_carry <= &d_value[19:0];
    end
  end

  // a timer-set word waits here for every queue and pipeline to empty
  assign d_wait = d_timer & (m_valid | downstream_busy | !credits_full);
  assign d_leave = d_valid & !d_wait & !d_slot;
  assign d_return = d_leave & d_reserved & d_credit;
  assign time_set = d_leave & d_timer;
  assign time_set_value = d_value;
  assign time_set_carry = d_carry;
  assign reserved_event = d_leave & d_reserved;
  assign map_target = d_target;

  // map stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_word <= 1'b0;
      m_access <= 1'b0;
    end else begin
      m_word <= d_leave & d_gate;
      m_access <= d_slot;
    end
  end

  always_ff @(posedge clk) begin
    m_time <= d_value;
    m_update_valid <= d_update_valid;
    m_broadcast <= d_broadcast;
    m_frame <= d_target[5:0];
    m_delta <= d_delta;
    m_start_valid <= d_start_valid;
    m_start_frame <= d_start_frame;
    m_start_queue <= d_start_queue;
    m_start_entry <= d_start_entry;
  end

  assign m_valid = m_word | m_access;
  assign op_valid = (m_word & m_update_valid & (!m_broadcast | map_hit)) | m_access;
  assign op_set = m_access & frame_write;
  assign op_read = m_access & !frame_write;
  assign op_frame = m_access ? frame_index : (m_broadcast ? map_frame : m_frame);
  assign op_operand = m_access ? frame_value : m_delta;
  assign op_time = m_time;
  assign miss_event = m_word & m_update_valid & m_broadcast & !map_hit;

  assign start_valid = m_word & m_start_valid;
  assign start_frame = m_start_frame;
  assign start_queue = m_start_queue;
  assign start_entry = m_start_entry;
  assign start_time = m_time;

  // order check against the last gate word, registered here because the status register lies far away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_event <= 1'b0;
    end else begin
      order_event <= m_word & last_valid & earlier(m_time, last_time);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || time_set) begin
      last_valid <= 1'b0;
      last_touched <= 1'b0;
    end else if (tick) begin
      last_valid <= m_word | (last_valid & last_touched);
      last_touched <= m_word;
    end else if (m_word) begin
      last_valid <= 1'b1;
      last_touched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (m_word) last_time <= m_time;
  end

  // the decode register is free whenever the link register holds a word. the registered reset starts unknown,
  // so the checks also wait for the reset pin.
  always @(posedge clk) begin
    assert (!core_rst_n || !rst_n || !i0_valid || !d_valid || d_leave);
    assert (!core_rst_n || !rst_n || !take_pin || credit_some[pin_queue]);
  end

endmodule
