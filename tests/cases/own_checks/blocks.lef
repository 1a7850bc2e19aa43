VERSION 5.8 ;
MACRO hrre_tile
  CLASS BLOCK ;
  SIZE 40.000 BY 80.000 ;
END hrre_tile
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64
END LIBRARY
