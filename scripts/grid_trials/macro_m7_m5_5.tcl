# as macro_m7 with M8 every 7.2 um, but M5 every 5.4 um
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m8_strap {width 2.0 spacing 1.6 pitch 7.2 offset 4.0}
set macro_m5_pitch 1.35
set macro_m7_strap {width 0.544 spacing 0.4 pitch 4.0 offset 1.5}
