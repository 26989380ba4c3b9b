// ============================================================================
// csc_secded_pkg.sv : SEC-DED code of one 56-bit context word
// ============================================================================

// Extended Hamming code. Data bit d sits at the d-th codeword position that
// is not a power of two (3, 5, 6, 7, 9, ...). Check bit b (0 to 5) is the
// parity of the positions with bit b set, and check bit 6 is the parity of
// the whole word and the six Hamming bits.
package csc_secded_pkg;

  localparam int SECDED_DATA_W  = 56;
  localparam int SECDED_CHECK_W = 7;

  // ---------------------------------------------------------------------------
  // Codeword position of each data bit
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] position(input int index);
    int count;
    logic [5:0] result;
    count = 0;
    result = '0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          result = 6'(p);
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Hamming bits and encode
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] hamming(input logic [SECDED_DATA_W-1:0] data);
    logic [5:0] result;
    logic [5:0] place;
    result = '0;
    for (int d = 0; d < SECDED_DATA_W; d++) begin
      place = position(d);
      for (int b = 0; b < 6; b++) begin
        if (place[b]) begin
          result[b] = result[b] ^ data[d];
        end
      end
    end
    return result;
  endfunction

  // The overall parity is taken straight from the data bits whose position
  // has an even number of bits set, which are the bits it covers once the
  // Hamming bits are expanded. A parity over the Hamming bits would put it
  // behind them, two levels deeper.
  function automatic logic [SECDED_CHECK_W-1:0] encode(input logic [SECDED_DATA_W-1:0] data);
    logic overall;
    overall = 1'b0;
    for (int d = 0; d < SECDED_DATA_W; d++) begin
      if (!(^position(d))) begin
        overall = overall ^ data[d];
      end
    end
    return {overall, hamming(data)};
  endfunction

  // ---------------------------------------------------------------------------
  // Syndrome: bit 6 set when the overall parity fails
  // ---------------------------------------------------------------------------
  function automatic logic [SECDED_CHECK_W-1:0] syndrome(input logic [SECDED_DATA_W-1:0] data,
                                                         input logic [SECDED_CHECK_W-1:0] check);
    return {^{data, check}, hamming(data) ^ check[5:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Correction of a single error in the data bits
  // ---------------------------------------------------------------------------
  function automatic logic [SECDED_DATA_W-1:0] correct(input logic [SECDED_DATA_W-1:0] data,
                                                input logic [SECDED_CHECK_W-1:0] syn);
    logic [SECDED_DATA_W-1:0] result;
    result = data;
    for (int d = 0; d < SECDED_DATA_W; d++) begin
      if (syn[6] && (syn[5:0] == position(d))) begin
        result[d] = ~data[d];
      end
    end
    return result;
  endfunction

  // A single error shows as a failing overall parity (syndrome bit 6), and
  // two errors as a Hamming mismatch with good overall parity
  function automatic logic detected(input logic [SECDED_CHECK_W-1:0] syn);
    return !syn[6] && (syn[5:0] != '0);
  endfunction

endpackage
