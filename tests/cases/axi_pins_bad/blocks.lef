VERSION 5.8 ;
MACRO kvpu_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180.016 BY 112.549 ;
END kvpu_cluster
END LIBRARY
