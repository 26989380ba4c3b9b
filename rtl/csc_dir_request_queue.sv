// ============================================================================
// csc_dir_request_queue.sv : one bank's request queue in the directory
// ============================================================================

module csc_dir_request_queue
  import csc_pkg::*;
#(
  parameter int REQUEST_W = 96
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,

  // Bank side
  input  logic                 in_valid,
  input  logic [REQUEST_W-1:0] in_data,
  output logic                 in_ready,

  // Engine side
  output logic                 head_valid,
  output logic [REQUEST_W-1:0] head_data,
  input  logic                 pop
);

  logic                 input_valid;
  logic [REQUEST_W-1:0] input_data;
  logic [REQUEST_W-1:0] slot [2];
  logic                 read_ptr;
  logic                 write_ptr;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 transfer;
  logic                 do_pop;

  // Input register
  assign transfer = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // Two-entry queue
  assign do_pop = pop & (count != 2'd0);

  always_comb begin
    count_next = count;
    if (input_valid) begin
      count_next = count_next + 2'd1;
    end
    if (do_pop) begin
      count_next = count_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= 1'b0;
      write_ptr <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (input_valid) begin
        write_ptr <= ~write_ptr;
      end
      if (do_pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      slot[write_ptr] <= input_data;
    end
  end

  // Room for one more request, counting a transfer that a high in_ready
  // may bring in this cycle. Neither the pins nor the engine's pop are
  // looked at, so in_ready starts at flip-flops alone.
  logic [2:0] occupancy;

  assign occupancy = {1'b0, count} + {2'b0, input_valid} + {2'b0, in_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & (occupancy <= 3'd1);
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_data  = slot[read_ptr];

endmodule
