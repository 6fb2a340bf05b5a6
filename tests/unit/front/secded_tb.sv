// Encoder and decoder against the model's code words, with every single and double error.
module secded_tb;

  logic [31:0] data;
  logic [38:0] word;
  logic [38:0] damaged;
  logic [31:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  logic [70:0] vectors [0:255];
  int          errors;

  prse_secded_encoder u_encoder (
    .data (data),
    .word (word)
  );

  prse_secded_decoder u_decoder (
    .word          (damaged),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  initial begin
    string path;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) path = "secded_vectors.hex";
    $readmemh(path, vectors);
    for (int v = 0; v < 256; v++) begin
      data = vectors[v][31:0];
      damaged = vectors[v][70:32];
      #1;
      if (word !== vectors[v][70:32]) begin
        $display("encode %0d: %h expected %h", v, word, vectors[v][70:32]);
        errors++;
      end
      if (decoded !== data || corrected || uncorrectable) errors++;
      for (int i = 0; i < 39; i++) begin
        damaged = word ^ (39'd1 << i);
        #1;
        if (decoded !== data || !corrected || uncorrectable) begin
          $display("single %0d bit %0d", v, i);
          errors++;
        end
        if (v < 32) begin
          for (int j = i + 1; j < 39; j++) begin
            damaged = word ^ (39'd1 << i) ^ (39'd1 << j);
            #1;
            if (corrected || !uncorrectable) begin
              $display("double %0d bits %0d %0d", v, i, j);
              errors++;
            end
          end
        end
      end
    end
    if (errors == 0) $display("SECDED PASS");
    else $display("SECDED FAIL %0d", errors);
    $finish;
  end

endmodule
