// ============================================================================
// csc_top_hop.sv : directory-to-bank hop register and FILL data
// ============================================================================

// The directory's output register holds a message at edge e, this register at
// edge e+1 and the bank's input register at edge e+2. A FILL reads its staging
// entry at edge e+1, and the macro's output goes straight to the banks. An UPD
// carries its word in bits 111:56 and, in bit 0, the directory's flag that it
// goes to a waiting bank.
module csc_top_hop
  import csc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // Directory side
  input  logic [3:0]   dir_valid,
  input  logic [7:0]   dir_type,
  input  logic [79:0]  dir_conn_id,
  input  logic [7:0]   dir_way,
  input  logic [223:0] dir_word,
  input  logic [3:0]   dir_owner_word,

  // Staging read data and owner
  input  logic [511:0] staging_rdata,
  input  logic [3:0]   owner_select,

  // Bank side
  output logic [3:0]   bank_valid,
  output logic [7:0]   bank_type,
  output logic [79:0]  bank_conn_id,
  output logic [7:0]   bank_way,
  output logic [447:0] bank_data
);

  logic [3:0]   valid_q;
  logic [7:0]   type_q;
  logic [79:0]  conn_id_q;
  logic [7:0]   way_q;
  logic [223:0] word_q;
  logic [3:0]   fill_q;
  logic [3:0]   fill_owner_q;
  logic [3:0]   update_flag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q       <= '0;
      fill_q        <= '0;
      fill_owner_q  <= '0;
      update_flag_q <= '0;
    end else begin
      valid_q <= dir_valid;
      for (int s = 0; s < NUM_STAGES; s++) begin
        fill_q[s]        <= dir_valid[s] & (dir_type[2*s +: 2] == DCH_FILL);
        fill_owner_q[s]  <= dir_valid[s] & (dir_type[2*s +: 2] == DCH_FILL) & dir_owner_word[s];
        update_flag_q[s] <= dir_valid[s] & (dir_type[2*s +: 2] == DCH_UPD) & dir_owner_word[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    type_q    <= dir_type;
    conn_id_q <= dir_conn_id;
    way_q     <= dir_way;
    word_q    <= dir_word;
  end

  // Owner's shared word
  logic [WORD_W-1:0] owner_word;

  always_comb begin
    owner_word = '0;
    for (int j = 0; j < NUM_STAGES; j++) begin
      owner_word = owner_word | (staging_rdata[SLOT_W*j + WORD_W +: WORD_W] & {WORD_W{owner_select[j]}});
    end
  end

  // FILL data, else the UPD word and flag
  logic [WORD_W-1:0] slot_word0 [NUM_STAGES];
  logic [WORD_W-1:0] slot_word1 [NUM_STAGES];
  logic [WORD_W-1:0] data_word0 [NUM_STAGES];
  logic [WORD_W-1:0] data_word1 [NUM_STAGES];

  always_comb begin
    for (int s = 0; s < NUM_STAGES; s++) begin
      slot_word0[s] = staging_rdata[SLOT_W*s +: WORD_W];
      slot_word1[s] = staging_rdata[SLOT_W*s + WORD_W +: WORD_W];
      data_word0[s] = fill_q[s] ? slot_word0[s] : WORD_W'(update_flag_q[s]);
      if (fill_owner_q[s]) begin
        data_word1[s] = owner_word;
      end else if (fill_q[s]) begin
        data_word1[s] = slot_word1[s];
      end else begin
        data_word1[s] = word_q[WORD_W*s +: WORD_W];
      end
      bank_data[CTX_W*s +: CTX_W] = {data_word1[s], data_word0[s]};
    end
  end

  assign bank_valid   = valid_q;
  assign bank_type    = type_q;
  assign bank_conn_id = conn_id_q;
  assign bank_way     = way_q;

endmodule
