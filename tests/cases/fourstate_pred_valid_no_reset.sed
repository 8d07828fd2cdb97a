/if (!rst_n) begin/,/end else begin/{
  /pred_valid <= 1'b0;/d
}
