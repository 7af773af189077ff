// ----------------------------------------------------------------------------
// lenham_hash.sv  Signature fold and sampler key of one line
// ----------------------------------------------------------------------------
module lenham_hash (
  input  logic [31:0] hash_line,
  input  logic [15:0] hash_pc,
  output logic [11:0] hash_sig,
  output logic [24:0] hash_key
);

  logic [6:0] key_row;
  logic [5:0] key_pos0;
  logic [5:0] key_pos1;
  logic [5:0] key_pos2;

  // ---------------------------------------------------------------------------
  // Signature fold
  // ---------------------------------------------------------------------------
  assign hash_sig = hash_pc[11:0]
                  ^ {8'h00, hash_pc[15:12]}
                  ^ hash_line[11:0]
                  ^ hash_line[23:12]
                  ^ {4'h0, hash_line[31:24]};

  // ---------------------------------------------------------------------------
  // Sampler key
  // ---------------------------------------------------------------------------
  assign key_row  = hash_line[6:0]
                  ^ hash_line[13:7]
                  ^ hash_line[20:14]
                  ^ hash_line[27:21]
                  ^ {3'b000, hash_line[31:28]};

  assign key_pos0 = hash_line[5:0]
                  ^ hash_line[16:11]
                  ^ hash_line[27:22];

  assign key_pos1 = hash_line[10:5]
                  ^ hash_line[21:16]
                  ^ {2'b00, hash_line[31:28]};

  assign key_pos2 = hash_line[15:10]
                  ^ hash_line[26:21]
                  ^ {hash_line[0], hash_line[31:27]};

  assign hash_key = {key_pos2, key_pos1, key_pos0, key_row};

endmodule
