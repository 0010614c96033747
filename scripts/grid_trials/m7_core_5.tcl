# macro_m5 with the core's M7 every 5.4 um, across the band too
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m7_strap {width 0.544 spacing 0.4 pitch 5.4 offset 2.0}
set m8_strap {width 2.0 spacing 1.6 pitch 10.8 offset 4.0}
set macro_m5_pitch 1.35
set macro_m7_strap {}
