module drv_out_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic [64:0] write_word,
  input  logic [2:0]  fill_set,
  input  logic        restart,
  output logic [3:0]  fill_in_use,
  output logic        drift,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic [64:0] read_word
);

  // at a steady fill the read pointer seen here trails by the fill plus three words, from the synchronizers
  // in both directions and the read side starting one cycle after it sees the set fill
  localparam logic [3:0] CROSSING_WORDS = 4'd3;

  // 8 words: at the largest set fill, 5, and the later start, a word is read about 7 core cycles after its
  // write, one cycle before the write side rewrites its slot
  logic [64:0]    memory_q [8];
  logic           write_run_q;
  logic [3:0]     write_ptr_q;
  logic [3:0]     write_gray_q;
  logic           read_started_q;
  logic [3:0]     read_gray_seen;
  logic           read_ready_seen;
  logic [3:0]     read_ptr_seen;
  logic [3:0]     fill;
  logic [3:0]     fill_offset;
  logic           fill_wrong;
  logic           start_missed;
  logic [3:0]     write_ptr_next;
  logic [2:0]     stop_count_q;
  logic           read_run_q;
  logic           read_ready_q;
  logic [3:0]     read_ptr_q;
  logic [3:0]     read_gray_q;
  logic [64:0]    read_word_q;
  logic [3:0]     write_gray_seen;
  logic           write_run_seen;
  logic [2:0]     fill_set_seen;
  logic [3:0]     write_ptr_seen;
  logic           read_start;
  logic [3:0]     read_ptr_next;

  function automatic logic [3:0] gray_of(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] binary_of(logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // crossings
  drv_sync #(.WIDTH(4)) u_read_ptr_sync (
    .clk     (write_clk),
    .async_in(read_gray_q),
    .sync_out(read_gray_seen)
  );

  drv_sync #(.WIDTH(1)) u_read_ready_sync (
    .clk     (write_clk),
    .async_in(read_ready_q),
    .sync_out(read_ready_seen)
  );

  drv_sync #(.WIDTH(4)) u_write_ptr_sync (
    .clk     (read_clk),
    .async_in(write_gray_q),
    .sync_out(write_gray_seen)
  );

  drv_sync #(.WIDTH(1)) u_write_run_sync (
    .clk     (read_clk),
    .async_in(write_run_q),
    .sync_out(write_run_seen)
  );

  // the setting changes only with a restart, long before the read side looks at it again
  drv_sync #(.WIDTH(3)) u_fill_set_sync (
    .clk     (read_clk),
    .async_in(fill_set),
    .sync_out(fill_set_seen)
  );

  // write side
  assign read_ptr_seen = binary_of(read_gray_seen);
  assign fill = write_ptr_q - read_ptr_seen - CROSSING_WORDS;
  assign fill_offset = fill - {1'b0, fill_set};
  assign fill_wrong = read_started_q && fill_offset != 4'd0 && fill_offset != 4'd1 && fill_offset != 4'd15;
  assign start_missed = !read_started_q && write_ptr_q == 4'd15;
  assign write_ptr_next = write_ptr_q + 4'd1;

  // a stop lasts eight cycles so that the read side always sees it
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_run_q <= 1'b0;
      write_ptr_q <= '0;
      write_gray_q <= '0;
      read_started_q <= 1'b0;
      stop_count_q <= '0;
    end else if (!write_run_q) begin
      if (restart) stop_count_q <= '0;
      else if (stop_count_q != 3'd7) stop_count_q <= stop_count_q + 3'd1;
      else write_run_q <= read_ready_seen && read_gray_seen == 4'd0;
    end else if (restart || fill_wrong || start_missed) begin
      write_run_q <= 1'b0;
      write_ptr_q <= '0;
      write_gray_q <= '0;
      read_started_q <= 1'b0;
      stop_count_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_next;
      write_gray_q <= gray_of(write_ptr_next);
      read_started_q <= read_started_q | (read_gray_seen != 4'd0);
    end
  end

  assign drift = write_run_q & (fill_wrong | start_missed);
  assign fill_in_use = read_started_q ? fill : 4'd0;

  always_ff @(posedge write_clk) begin
    if (write_run_q) memory_q[write_ptr_q[2:0]] <= write_word;
  end

  // read side
  assign write_ptr_seen = binary_of(write_gray_seen);
  // start at the set fill, or one later when the pointer was seen to step by two
  assign read_start = write_run_seen && (write_ptr_seen == {1'b0, fill_set_seen} || write_ptr_seen == {1'b0, fill_set_seen} + 4'd1);
  assign read_ptr_next = read_ptr_q + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_run_q <= 1'b0;
      read_ready_q <= 1'b0;
      read_ptr_q <= '0;
      read_gray_q <= '0;
      read_word_q <= '0;
    end else if (read_run_q && !write_run_seen) begin
      read_run_q <= 1'b0;
      read_ptr_q <= '0;
      read_gray_q <= '0;
      read_word_q <= '0;
    end else if (read_run_q || read_start) begin
      read_run_q <= 1'b1;
      read_ready_q <= 1'b0;
      read_ptr_q <= read_ptr_next;
      read_gray_q <= gray_of(read_ptr_next);
      read_word_q <= memory_q[read_ptr_q[2:0]];
    end else begin
      read_ready_q <= !write_run_seen;
    end
  end

  assign read_word = read_word_q;

endmodule
