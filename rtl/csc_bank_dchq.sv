// ============================================================================
// csc_bank_dchq.sv : inbound queue of directory-side messages
// ============================================================================

module csc_bank_dchq
  import csc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 dch_valid,
  input  logic [1:0]           dch_type,
  input  logic [CONN_W-1:0]    dch_conn_id,
  input  logic [WAY_W-1:0]     dch_way,
  input  logic [CTX_W-1:0]     dch_data,
  output logic                 dch_ready,
  output logic                 head_valid,
  output logic [1:0]           head_type,
  output logic [CONN_W-1:0]    head_conn,
  output logic [WAY_W-1:0]     head_way,
  output logic [CTX_W-1:0]     head_data,
  input  logic                 pop
);

  localparam int DCH_ENTRIES = 8;
  localparam int PTR_W       = 3;
  localparam int MSG_W       = 2 + CONN_W + WAY_W + CTX_W;

  logic             input_valid;
  logic [MSG_W-1:0] input_msg;
  logic [MSG_W-1:0] slots [DCH_ENTRIES];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic             do_pop;
  logic             do_push;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dch_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_msg <= {dch_type, dch_conn_id, dch_way, dch_data};
  end

  // Queue; with the queue empty the input register is the head itself, so
  // that an update is taken in the cycle after it arrives
  assign do_pop  = pop && (count != '0);
  assign do_push = input_valid && !(pop && (count == '0));

  always_comb begin
    count_next = count;
    if (do_push) begin
      count_next = count_next + 1'b1;
    end
    if (do_pop) begin
      count_next = count_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      slots[write_ptr] <= input_msg;
    end
  end

  // Room for the message in the input register and four in flight, which
  // the directory may send after a cycle with dch_ready high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dch_ready <= 1'b0;
    end else begin
      dch_ready <= enable && (count_next <= (PTR_W + 1)'(DCH_ENTRIES - 6));
    end
  end

  assign head_valid = (count != '0) || input_valid;
  assign {head_type, head_conn, head_way, head_data} = (count != '0) ? slots[read_ptr] : input_msg;

endmodule
