# Release 1.0, M8 every 10.8 um
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set macro_m5_pitch 2.7
set macro_m7_strap {}
