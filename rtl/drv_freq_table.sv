module drv_freq_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  index,
  input  logic [23:0] write_data,
  output logic [23:0] read_data,
  input  logic [5:0]  lookup_frame,
  output logic [23:0] lookup_frequency
);

  logic [23:0] frequency [64];
  logic [5:0]  lookup_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < 64; f++) frequency[f] <= 24'd0;
    end else if (write) begin
      frequency[index] <= write_data;
    end
  end

  // register reads are taken into a register beside the table
  always_ff @(posedge clk) begin
    if (read) read_data <= frequency[index];
  end

  // the lookup index arrives a cycle early and is registered here
  always_ff @(posedge clk) begin
    lookup_index <= lookup_frame;
    lookup_frequency <= frequency[lookup_index];
  end

endmodule
