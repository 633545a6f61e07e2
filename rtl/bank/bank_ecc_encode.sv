// SEC-DED (50,43) encoder

module bank_ecc_encode
  import shakuhachi_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] entry,
  output logic [CODE_BITS-1:0]  code
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Entry bits fill Hamming positions 1 to 49 except the powers of two. Bit 0 holds the overall parity.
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

  logic [CODE_BITS-1:0] spread;
  logic [CODE_BITS-1:0] hamming;

  // Place the entry bits
  always_comb begin
    spread = '0;
    for (int index = 0; index < ENTRY_BITS; index++) begin
      spread[data_position(index)] = entry[index];
    end
  end

  // Add the check bits
  always_comb begin
    hamming = spread;
    for (int check = 0; check < HAMMING_BITS; check++) begin
      hamming[1 << check] = 1'b0;
      for (int position = 1; position < CODE_BITS; position++) begin
        if (((position >> check) & 1) == 1) begin
          hamming[1 << check] = hamming[1 << check] ^ spread[position];
        end
      end
    end
  end

  // Add the overall parity
  assign code = {hamming[CODE_BITS-1:1], ^hamming[CODE_BITS-1:1]};

endmodule
