// Makes cpl_valid unknown for 20 ns after the core reset alone
module reset_x_force;

  initial begin
    wait (reset_x_tb.phase == 2);
    #200000;
    force reset_x_tb.dut.cpl_valid = 1'bx;
    #20000;
    release reset_x_tb.dut.cpl_valid;
  end

endmodule
