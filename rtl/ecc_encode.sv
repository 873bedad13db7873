// SEC-DED (64,57) encoder: Hamming check bits above the data, overall parity on top
module ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // Data bit i sits at the i-th Hamming position that is not a power of two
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

  logic [5:0] check;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = ^(data & check_mask(j));
    end
  end

  assign word = {^{check, data}, check, data};

endmodule
