// ---------------------------------------------------------------
// cells_adders_asap7.v  Adder map without banned cells
// ---------------------------------------------------------------

// A bit with a constant zero input is a half adder. The kit has HAxp5 only,
// which is banned, so those bits are left as gates for ABC to map.
(* techmap_celltype = "$fa" *)
module _tech_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  (* force_downto *)
  input  [WIDTH-1:0] A, B, C;
  (* force_downto *)
  output [WIDTH-1:0] X, Y;

  parameter _TECHMAP_CONSTVAL_A_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_B_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_C_ = WIDTH'bx;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_map
      if (_TECHMAP_CONSTVAL_A_[i] === 1'b0 ||
          _TECHMAP_CONSTVAL_B_[i] === 1'b0 ||
          _TECHMAP_CONSTVAL_C_[i] === 1'b0) begin : half
        assign X[i] = (A[i] & B[i]) | (A[i] & C[i]) | (B[i] & C[i]);
        assign Y[i] = A[i] ^ B[i] ^ C[i];
      end else begin : full
        wire carry_n;
        wire sum_n;
        FAx1_ASAP7_75t_R u_adder (
          .A   (A[i]),
          .B   (B[i]),
          .CI  (C[i]),
          .CON (carry_n),
          .SN  (sum_n)
        );
        assign X[i] = ~carry_n;
        assign Y[i] = ~sum_n;
      end
    end
  endgenerate

endmodule
