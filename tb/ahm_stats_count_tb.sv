// The pass count run of the statistics partition's testbench, for make
module ahm_stats_count_tb;

  ahm_stats_tb #(.DEFAULT_TEST("pass_count")) bench ();

endmodule
