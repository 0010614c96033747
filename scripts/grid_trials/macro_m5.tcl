# M8 2.0 um wide every 10.8 um, M5 every 2.7 um, memories' M5 every 1.35 um
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m8_strap {width 2.0 spacing 1.6 pitch 10.8 offset 4.0}
set macro_m5_pitch 1.35
set macro_m7_strap {}
