VERSION 5.8 ;
MACRO twe_lane
  CLASS BLOCK ;
  SIZE 68.688 BY 98.28 ;
END twe_lane
END LIBRARY
