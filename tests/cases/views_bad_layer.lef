VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kingfisher
  FOREIGN kingfisher 0 0 ;
  CLASS BLOCK ;
  SIZE 400 BY 400 ;
  PIN e_in_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  330 25 400 95 ;
    END
  END e_in_clk
  PIN e_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  330 105 400 175 ;
    END
  END e_in_data[0]
  PIN eg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  105 0 175 70 ;
    END
  END eg_clk
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  165 330 235 400 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  265 0 335 70 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  185 0 255 70 ;
    END
  END spi_sclk
  PIN w_in_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 25 70 95 ;
    END
  END w_in_clk
  PIN w_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 105 70 175 ;
    END
  END w_in_data[0]
  PIN w_out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 265 70 335 ;
    END
  END w_out_clk
  PIN w_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 185 70 255 ;
    END
  END w_out_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  330 185 400 255 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  330 265 400 335 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0 0 400 400 ;
  END
END kingfisher
END LIBRARY
