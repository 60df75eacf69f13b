module drv_frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        time_set,
  input  logic        op_valid,
  input  logic        op_set,
  input  logic        op_read,
  input  logic [5:0]  op_frame,
  input  logic [23:0] op_operand,
  input  logic [39:0] op_time,
  input  logic        start_valid,
  input  logic [5:0]  start_frame,
  input  logic [39:0] start_time,
  output logic        clear_done,
  output logic        access_done,
  output logic [23:0] access_phase,
  output logic [5:0]  lookup_frame,
  output logic [23:0] lookup_phase,
  output logic        stale_event,
  output logic        busy
);

  logic        u0_valid;
  logic        u0_set;
  logic        u0_read;
  logic [5:0]  u0_frame;
  logic [23:0] u0_operand;
  logic [39:0] u0_time;
  logic        u0_write;
  logic        u0_add;
  logic        u0_hit_u1;
  logic        u0_hit_u2;

  logic        u1_valid;
  logic        u1_write;
  logic        u1_add;
  logic        u1_access;
  logic [5:0]  u1_frame;
  logic [23:0] u1_addend;
  logic [39:0] u1_time;
  logic        u1_phase_u2;
  logic        u1_phase_u3;
  logic        u1_phase_ram;
  logic        u1_time_u2;
  logic        u1_time_u3;
  logic        u1_time_ram;
  logic [23:0] u1_base_phase;
  logic [39:0] u1_base_time;
  logic [23:0] u1_result_phase;
  logic [39:0] u1_result_time;

  logic        u2_valid;
  logic        u2_write;
  logic        u2_access;
  logic [5:0]  u2_frame;
  logic [63:0] u2_word;

  logic [63:0] u3_word;

  logic        s_valid;
  logic [5:0]  s_frame;
  logic [39:0] s_time;

  logic        l0_valid;
  logic [5:0]  l0_frame;
  logic [39:0] l0_time;
  logic        l0_hit_u2;
  logic        l0_hit_u3;

  logic        l1_valid;
  logic [39:0] l1_time;
  logic        l1_frame_valid;
  logic        l1_select_u2;
  logic        l1_select_u3;
  logic        l1_select_ram;
  logic [63:0] l1_word;

  logic        l2_valid;
  logic [39:0] l2_time;
  logic        l2_frame_valid;
  logic [23:0] l2_phase;
  logic [39:0] l2_frame_time;

  logic [63:0] update_read_data;
  logic [63:0] lookup_read_data;
  logic        ram_write;
  logic [5:0]  ram_write_addr;
  logic [63:0] ram_write_data;

  logic [5:0]  clear_index;
  logic        clear_write;

  logic [63:0] frame_valid;
  logic [63:0] frame_touched;

  // modular time order: a is earlier than b when bit 39 of a - b is set
  function automatic logic earlier(logic [39:0] a, logic [39:0] b);
    return 1'((a - b) >> 39);
  endfunction

  // update stage 0: read issue and bypass selection
  assign u0_write = u0_valid & !u0_read;
  assign u0_add = u0_valid & !u0_set & !u0_read;
  assign u0_hit_u1 = u1_write & (u1_frame == u0_frame);
  assign u0_hit_u2 = u2_write & (u2_frame == u0_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u0_valid <= 1'b0;
      u0_set <= 1'b0;
      u0_read <= 1'b0;
    end else begin
      u0_valid <= op_valid;
      u0_set <= op_valid & op_set;
      u0_read <= op_valid & op_read;
    end
  end

  always_ff @(posedge clk) begin
    u0_frame <= op_frame;
    u0_operand <= op_operand;
    u0_time <= op_time;
  end

  // update stage 1: read data, bypass, add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u1_write <= 1'b0;
      u1_add <= 1'b0;
      u1_access <= 1'b0;
    end else begin
      u1_valid <= u0_valid;
      u1_write <= u0_write;
      u1_add <= u0_add;
      u1_access <= u0_valid & (u0_set | u0_read);
    end
  end

  // a set takes no phase from the frame, so its phase selects are all low
  always_ff @(posedge clk) begin
    u1_frame <= u0_frame;
    u1_time <= u0_time;
    u1_addend <= u0_read ? 24'd0 : u0_operand;
    u1_time_u2 <= u0_hit_u1;
    u1_time_u3 <= !u0_hit_u1 & u0_hit_u2;
    u1_time_ram <= !u0_hit_u1 & !u0_hit_u2;
    u1_phase_u2 <= u0_hit_u1 & !u0_set;
    u1_phase_u3 <= !u0_hit_u1 & u0_hit_u2 & !u0_set;
    u1_phase_ram <= !u0_hit_u1 & !u0_hit_u2 & !u0_set;
  end

  // the read data is added on its own, and the bypassed words beside it, so the late read data meets no mux
  // ahead of its adder
  assign u1_base_phase = ({24{u1_phase_u2}} & u2_word[23:0]) | ({24{u1_phase_u3}} & u3_word[23:0]);
  assign u1_base_time = ({40{u1_time_u2}} & u2_word[63:24])
                      | ({40{u1_time_u3}} & u3_word[63:24])
                      | ({40{u1_time_ram}} & update_read_data[63:24]);
  assign u1_result_phase = u1_phase_ram ? update_read_data[23:0] + u1_addend : u1_base_phase + u1_addend;
  assign u1_result_time = u1_add ? u1_time : u1_base_time;

  // update stage 2: write both copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
      u2_write <= 1'b0;
      u2_access <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
      u2_write <= u1_write;
      u2_access <= u1_access;
    end
  end

  always_ff @(posedge clk) begin
    u2_frame <= u1_frame;
    u2_word <= {u1_result_time, u1_result_phase};
  end

  // the word written last cycle, which a read on the write edge still missed
  always_ff @(posedge clk) begin
    u3_word <= u2_word;
  end

  assign access_done = u2_valid & u2_access;
  assign access_phase = u2_word[23:0];

  // frame clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 6'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63) clear_done <= 1'b1;
    end
  end

  assign clear_write = rst_n & !clear_done;
  assign ram_write = u2_write | clear_write;
  assign ram_write_addr = clear_done ? u2_frame : clear_index;
  assign ram_write_data = {64{clear_done}} & u2_word;

  drv_frame_ram u_update_ram (
    .clk         (clk),
    .read_enable (u0_valid),
    .read_addr   (u0_frame),
    .read_data   (update_read_data),
    .write_enable(ram_write),
    .write_addr  (ram_write_addr),
    .write_data  (ram_write_data)
  );

  drv_frame_ram u_lookup_ram (
    .clk         (clk),
    .read_enable (l0_valid),
    .read_addr   (l0_frame),
    .read_data   (lookup_read_data),
    .write_enable(ram_write),
    .write_addr  (ram_write_addr),
    .write_data  (ram_write_data)
  );

  // lookup stage s: one cycle behind the update of the same word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      l0_valid <= 1'b0;
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      s_valid <= start_valid;
      l0_valid <= s_valid;
      l1_valid <= l0_valid;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_frame <= start_frame;
    s_time <= start_time;
    l0_frame <= s_frame;
    l0_time <= s_time;
  end

  // lookup stage 0: read issue, valid bit and bypass selection
  assign l0_hit_u2 = u1_write & (u1_frame == l0_frame);
  assign l0_hit_u3 = u2_write & (u2_frame == l0_frame);
  assign lookup_frame = s_frame;

  always_ff @(posedge clk) begin
    l1_time <= l0_time;
    l1_frame_valid <= frame_valid[l0_frame];
    l1_select_u2 <= l0_hit_u2;
    l1_select_u3 <= !l0_hit_u2 & l0_hit_u3;
    l1_select_ram <= !l0_hit_u2 & !l0_hit_u3;
  end

  // lookup stage 1: read data and bypass
  assign l1_word = ({64{l1_select_u2}} & u2_word)
                 | ({64{l1_select_u3}} & u3_word)
                 | ({64{l1_select_ram}} & lookup_read_data);

  always_ff @(posedge clk) begin
    l2_time <= l1_time;
    l2_frame_valid <= l1_frame_valid;
    l2_phase <= l1_word[23:0];
    l2_frame_time <= l1_word[63:24];
  end

  // lookup stage 2: a start older than its frame's update, registered here because the status register lies
  // far away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_event <= 1'b0;
    end else begin
      stale_event <= l2_valid & l2_frame_valid & earlier(l2_time, l2_frame_time);
    end
  end
  assign lookup_phase = l2_phase;

  // valid bits, aged at every tick
  always_ff @(posedge clk) begin
    if (!rst_n || time_set) begin
      frame_valid <= 64'd0;
      frame_touched <= 64'd0;
    end else begin
      for (int f = 0; f < 64; f++) begin
        if (tick) begin
          frame_valid[f] <= (u0_add & (u0_frame == 6'(f))) | (frame_valid[f] & frame_touched[f]);
          frame_touched[f] <= u0_add & (u0_frame == 6'(f));
        end else if (u0_add && u0_frame == 6'(f)) begin
          frame_valid[f] <= 1'b1;
          frame_touched[f] <= 1'b1;
        end
      end
    end
  end

  // busy in a register, from the valid bits that each stage takes next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= op_valid | u0_valid | u1_valid | start_valid | s_valid | l0_valid | l1_valid;
    end
  end

endmodule
