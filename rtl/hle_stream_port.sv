// Stream buffer port shared by two encode lanes and the formatter

module hle_stream_port (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       str_wr_valid,
  input  logic [1:0][7:0]  str_wr_address,
  input  logic [1:0][255:0] str_wr_data,
  output logic [1:0]       str_wr_ready,

  input  logic             fmt_read_valid,
  input  logic [7:0]       fmt_read_address,
  output logic             fmt_read_ready,
  output logic             fmt_data_valid,
  output logic [255:0]     fmt_data,

  output logic             sb_ce,
  output logic             sb_we,
  output logic [7:0]       sb_address,
  output logic [255:0]     sb_wdata,
  input  logic [255:0]     sb_rdata
);

  // Lane writes first. A lane never offers words in two cycles in a row, so the second lane
  // waits one cycle at most.
  assign str_wr_ready[0] = str_wr_valid[0];
  assign str_wr_ready[1] = str_wr_valid[1] && !str_wr_valid[0];
  assign fmt_read_ready = fmt_read_valid && str_wr_valid == 2'b00;

  assign sb_ce = str_wr_valid != 2'b00 || fmt_read_valid;
  assign sb_we = str_wr_valid != 2'b00;

  always_comb begin
    if (str_wr_valid[0]) begin
      sb_address = str_wr_address[0];
    end else if (str_wr_valid[1]) begin
      sb_address = str_wr_address[1];
    end else begin
      sb_address = fmt_read_address;
    end
  end

  assign sb_wdata = str_wr_valid[0] ? str_wr_data[0] : str_wr_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmt_data_valid <= 1'b0;
    end else begin
      fmt_data_valid <= fmt_read_ready;
    end
  end

  assign fmt_data = sb_rdata;

endmodule
