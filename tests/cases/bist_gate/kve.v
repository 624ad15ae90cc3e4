// ============================================================================
// kve.v  Top stand-in holding the partitions and slot maps
// ============================================================================

module kve ();

  kve_part u_part0 ();
  kve_part u_part1 ();
  kve_part u_part2 ();
  kve_part u_part3 ();

  fakeram7_2048x39 u_map0 ();
  fakeram7_2048x39 u_map1 ();
  fakeram7_2048x39 u_map2 ();
  fakeram7_2048x39 u_map3 ();
  fakeram7_2048x39 u_map4 ();
  fakeram7_2048x39 u_map5 ();
  fakeram7_2048x39 u_map6 ();
  fakeram7_2048x39 u_map7 ();

endmodule
