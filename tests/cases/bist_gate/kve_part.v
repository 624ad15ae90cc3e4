// ============================================================================
// kve_part.v  Partition stand-in holding its 23 macros
// ============================================================================

module kve_part ();

  fakeregfile_128x64 u_score0 ();
  fakeregfile_128x64 u_score1 ();
  fakeregfile_128x64 u_score2 ();
  fakeregfile_128x64 u_score3 ();
  fakeregfile_128x64 u_score4 ();
  fakeregfile_128x64 u_score5 ();
  fakeregfile_128x64 u_score6 ();
  fakeregfile_128x64 u_score7 ();
  fakeregfile_128x64 u_score8 ();
  fakeregfile_128x64 u_score9 ();
  fakeregfile_128x64 u_score10 ();
  fakeregfile_128x64 u_score11 ();
  fakeregfile_128x64 u_score12 ();
  fakeregfile_128x64 u_score13 ();
  fakeregfile_128x64 u_score14 ();
  fakeregfile_128x64 u_score15 ();

  fakeram7_128x64 u_level5 ();
  fakeram7_128x64 u_level6 ();

  fakeram_256x64 u_level7 ();
  fakeram_256x64 u_level8_bank0 ();
  fakeram_256x64 u_level8_bank1 ();

  fakeram_256x128 u_level9_bank0 ();
  fakeram_256x128 u_level9_bank1 ();

endmodule
