// March C- controller shared by the 13 SRAM collars. A start pulse clears the collars' fail flags
// and runs six elements over addresses 0 to 255, one read or write a cycle: up(w0), up(r0,w1),
// up(r1,w0), down(r0,w1), down(r1,w0), up(r0,w0). bist_data_one is the background that a write
// stores or a read expects, and bist_compare follows each read by one cycle. The fail flags are
// sampled once the last check has reached them.

module hle_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        bist_select,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic        bist_data_one,
  output logic        bist_compare,
  output logic        bist_clear_fail,
  input  logic [12:0] collar_fail,
  output logic        bist_finished,
  output logic [12:0] bist_status
);

  // Cycles from a compare on the broadcast to the collar's fail flag
  localparam logic [1:0] CollarLatency = 2'd3;

  typedef enum logic [1:0] {
    Idle,
    March,
    Drain
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;
  logic [1:0] drain_count;

  // Element decode
  logic element_down;
  logic element_reads;
  logic read_one;
  logic write_one;
  logic op_write;
  logic last_address;
  logic last_element;
  logic next_down;

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_reads = element != 3'd0;
  assign read_one = (element == 3'd2) || (element == 3'd4);
  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign op_write = write_step || !element_reads;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);
  assign last_element = element == 3'd5;
  assign next_down = (element == 3'd2) || (element == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      bist_select <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear_fail <= 1'b0;
      bist_finished <= 1'b0;
      bist_status <= '0;
    end else begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_compare <= bist_read;
      bist_clear_fail <= 1'b0;
      bist_finished <= 1'b0;

      case (state)
        Idle: begin
          if (bist_start) begin
            state <= March;
            bist_select <= 1'b1;
            bist_clear_fail <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            write_step <= 1'b0;
          end
        end

        March: begin
          bist_write <= op_write;
          bist_read <= !op_write;
          bist_address <= address;
          bist_data_one <= op_write ? write_one : read_one;
          if (element_reads) begin
            write_step <= !write_step;
          end
          if (op_write && !last_address) begin
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end
          if (op_write && last_address) begin
            element <= element + 3'd1;
            address <= next_down ? 8'd255 : 8'd0;
          end
          if (op_write && last_address && last_element) begin
            state <= Drain;
            drain_count <= 2'd0;
          end
        end

        // Drain, which also takes the unused state code. The select falls one cycle after the
        // last write, which the collars still apply.
        default: begin
          bist_select <= 1'b0;
          drain_count <= drain_count + 2'd1;
          if (drain_count == CollarLatency) begin
            state <= Idle;
            bist_finished <= 1'b1;
            bist_status <= collar_fail;
          end
        end
      endcase
    end
  end

endmodule
