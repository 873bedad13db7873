// SEC-DED (64,57) decoder: corrects one flipped bit, flags two
module ecc_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [56:0] check_mask(input int check);
    int index;
    check_mask = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        check_mask[index] = ((position >> check) & 1) == 1;
        index++;
      end
    end
  endfunction

  function automatic logic [5:0] data_position(input int bit_index);
    int index;
    data_position = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == bit_index) begin
          data_position = 6'(position);
        end
        index++;
      end
    end
  endfunction

  logic [5:0]  syndrome;
  logic        parity;
  logic [56:0] flip;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = ^(word[56:0] & check_mask(j)) ^ word[57+j];
    end
  end

  assign parity = ^word;

  // An odd parity with a zero syndrome is an error in the parity bit itself
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      flip[i] = parity & (syndrome == data_position(i));
    end
  end

  assign data = word[56:0] ^ flip;
  assign corrected = parity;
  assign uncorrectable = ~parity & (syndrome != 6'd0);

endmodule
