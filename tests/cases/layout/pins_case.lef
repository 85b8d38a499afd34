VERSION 5.8 ;
MACRO pins_case
  CLASS BLOCK ;
  FOREIGN pins_case 0 0 ;
  SIZE 100 BY 20 ;
  PIN slice0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.0 19.8 50.1 20.0 ;
    END
  END slice0_data[0]
  PIN slice1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.0 19.8 10.1 20.0 ;
    END
  END slice1_data[0]
  PIN d2d0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 5.0 0.2 5.1 ;
    END
  END d2d0_data[0]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  30.0 19.8 30.1 20.0 ;
    END
  END clk
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 8.0 0.2 8.1 ;
    END
  END spare_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  40.0 0.0 41.0 20.0 ;
    END
  END VDD
END pins_case
END LIBRARY
