/if (!axi_rst_n) begin/,/end else begin/{
  /s_axi_bvalid <= 1'b0;/d
}
