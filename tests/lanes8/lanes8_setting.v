// Second top of the top-level testbench, which runs the design at LANES = 8

module lanes8_setting;

  defparam orpiment_gob_tb.dut.LANES = 8;

endmodule
