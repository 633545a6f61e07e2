// SEC-DED (50,43) decoder

module bank_ecc_decode
  import shakuhachi_pkg::*;
(
  input  logic [CODE_BITS-1:0]  code,
  output logic [ENTRY_BITS-1:0] entry,
  output logic                  single_error,
  output logic                  double_error
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Code position of each entry bit, as in the encoder
  function automatic int data_position(int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;
  logic                    beyond;

  // Compute the syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int check = 0; check < HAMMING_BITS; check++) begin
      for (int position = 1; position < CODE_BITS; position++) begin
        if (((position >> check) & 1) == 1) begin
          syndrome[check] = syndrome[check] ^ code[position];
        end
      end
    end
  end

  assign parity = ^code;

  // Flip the bit that the syndrome names. A double error leaves garbage, which the error flags exclude.
  always_comb begin
    for (int index = 0; index < ENTRY_BITS; index++) begin
      entry[index] = code[data_position(index)] ^ (int'(syndrome) == data_position(index));
    end
  end

  // Classify the error. A syndrome past the last position means three or more flips.
  assign beyond = int'(syndrome) >= CODE_BITS;
  assign single_error = parity & ~beyond;
  assign double_error = parity ? beyond : (syndrome != '0);

endmodule
