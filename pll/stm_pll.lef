# PLL abstract

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stm_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN stm_pll 0 0 ;
  SIZE 260 BY 220 ;
  SYMMETRY X Y ;

  # Reference clock on the south edge
  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 59.87 0 60.13 1 ;
    END
  END REF

  # Size the analog supply pins for 6 mA. Metal4 carries 2 mA per um (DCCURRENTDENSITY in the
  # kit's technology LEF), so 3 um is the least width. At 10 um a wire of the pin's width has
  # 0.0103 ohm per um, so 6 mA drops 12 mV only after 194 um of route.
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 109.92 0 119.92 10 ;
    END
  END AVDD

  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal4 ;
        RECT 130.08 0 140.08 10 ;
    END
  END AVSS

  # Control and clock output on the north edge, facing the clock root
  PIN RESET
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 150.11 219 150.37 220 ;
    END
  END RESET

  PIN CFG[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 154.91 219 155.17 220 ;
    END
  END CFG[0]

  PIN CFG[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 159.71 219 159.97 220 ;
    END
  END CFG[1]

  PIN CFG[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 164.51 219 164.77 220 ;
    END
  END CFG[2]

  PIN CFG[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 169.31 219 169.57 220 ;
    END
  END CFG[3]

  PIN CFG[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 174.11 219 174.37 220 ;
    END
  END CFG[4]

  PIN CFG[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 178.91 219 179.17 220 ;
    END
  END CFG[5]

  PIN CFG[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 183.71 219 183.97 220 ;
    END
  END CFG[6]

  PIN CFG[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 188.51 219 188.77 220 ;
    END
  END CFG[7]

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.35 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 193.31 219 193.57 220 ;
    END
  END LOCK

  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 1.41 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 220.19 219 220.45 220 ;
    END
  END CLKOUT

  # Cover every routing layer, leaving Metal4 open only round the pins
  OBS
    LAYER Metal1 ;
      RECT 0 0 260 220 ;
    LAYER Metal2 ;
      RECT 0 0 260 220 ;
    LAYER Metal3 ;
      RECT 0 0 260 220 ;
    LAYER Metal4 ;
      RECT 0 0 59.52 10.6 ;
      RECT 59.52 1.35 60.48 10.6 ;
      RECT 60.48 0 109.32 10.6 ;
      RECT 120.52 0 129.48 10.6 ;
      RECT 140.68 0 260 10.6 ;
      RECT 0 10.6 260 218.65 ;
      RECT 0 218.65 149.76 220 ;
      RECT 150.72 218.65 154.56 220 ;
      RECT 155.52 218.65 159.36 220 ;
      RECT 160.32 218.65 164.16 220 ;
      RECT 165.12 218.65 168.96 220 ;
      RECT 169.92 218.65 173.76 220 ;
      RECT 174.72 218.65 178.56 220 ;
      RECT 179.52 218.65 183.36 220 ;
      RECT 184.32 218.65 188.16 220 ;
      RECT 189.12 218.65 192.96 220 ;
      RECT 193.92 218.65 219.84 220 ;
      RECT 220.8 218.65 260 220 ;
    LAYER Metal5 ;
      RECT 0 0 260 220 ;
    LAYER TopMetal1 ;
      RECT 0 0 260 220 ;
    LAYER TopMetal2 ;
      RECT 0 0 260 220 ;
  END
END stm_pll

END LIBRARY
