VERSION 5.8 ;
SITE core
  CLASS CORE ;
  SIZE 0.200 BY 1.000 ;
END core
MACRO table
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.000 BY 4.000 ;
END table
MACRO cell
  CLASS CORE ;
  SIZE 0.400 BY 1.000 ;
  SITE core ;
END cell
END LIBRARY
