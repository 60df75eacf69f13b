// the fifo's fill setting held at 6 behind the register port, which the register itself refuses
module fifo_slots_case;
  initial force fifo_slots.u_regs.fill_set_q = 3'd6;
endmodule
