# Stand-in abstract for the hand-off manifest case
VERSION 5.8 ;
MACRO kve_part
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END kve_part
END LIBRARY
