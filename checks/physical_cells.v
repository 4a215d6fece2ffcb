// Cells without a logic function, empty in simulation
module TAPCELL_ASAP7_75t_L;
endmodule
