module tm_hash (
  input  logic [67:0] key,
  input  logic [15:0] seed,
  output logic [15:0] hash
);

  logic [4:0][15:0] word;
  logic [4:0][15:0] mixed;

  assign word[0] = key[15:0];
  assign word[1] = key[31:16];
  assign word[2] = key[47:32];
  assign word[3] = key[63:48];
  assign word[4] = {12'd0, key[67:64]};

  always_comb begin
    for (int i = 0; i < 5; i++)
      mixed[i] = (word[i] ^ seed) + ((seed << i) | (seed >> (16 - i)));
  end

  assign hash = mixed[0]
              ^ {mixed[1][14:0], mixed[1][15]}
              ^ {mixed[2][13:0], mixed[2][15:14]}
              ^ {mixed[3][12:0], mixed[3][15:13]}
              ^ {mixed[4][11:0], mixed[4][15:12]};

endmodule
