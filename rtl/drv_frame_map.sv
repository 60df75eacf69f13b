module drv_frame_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic       read,
  input  logic [5:0] index,
  input  logic [7:0] write_data,
  output logic [7:0] read_data,
  input  logic [6:0] target,
  output logic       hit,
  output logic [5:0] frame
);

  logic [7:0]  entry [64];
  logic [63:0] match;
  logic [5:0]  node_index [7][64];
  logic        node_valid [7][64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < 64; f++) entry[f] <= 8'd0;
    end else if (write) begin
      entry[index] <= write_data;
    end
  end

  // register reads are taken into a register beside the table
  always_ff @(posedge clk) begin
    if (read) read_data <= entry[index];
  end

  // compare in the decode stage
  always_ff @(posedge clk) begin
    for (int f = 0; f < 64; f++) match[f] <= entry[f][7] & (entry[f][6:0] == target);
  end

  // lowest matching frame in the map stage, as a tree of pairs
  always_comb begin
    for (int level = 0; level < 7; level++) begin
      for (int n = 0; n < 64; n++) begin
        node_valid[level][n] = 1'b0;
        node_index[level][n] = 6'd0;
      end
    end
    for (int n = 0; n < 64; n++) node_valid[0][n] = match[n];
    for (int level = 1; level < 7; level++) begin
      for (int n = 0; n < 32; n++) begin
        if (n < (64 >> level)) begin
          node_valid[level][n] = node_valid[level-1][2*n] | node_valid[level-1][2*n+1];
          node_index[level][n] = node_valid[level-1][2*n] ? node_index[level-1][2*n]
                                                           : (node_index[level-1][2*n+1] | 6'(1 << (level - 1)));
        end
      end
    end
  end

  assign hit = node_valid[6][0];
  assign frame = node_index[6][0];

endmodule
