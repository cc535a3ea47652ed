// A chip that holds release 1.1's eight-bank part beside the six-bank part.
module chip_top;

  kinghorn_rte u_eight_bank ();

  kinghorn_rte_b6 u_six_bank ();

endmodule
