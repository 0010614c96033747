Layer resistance of the ECO'd database
======================================

The ECO stage builds its final database from the technology and cell LEFs and the spliced DEF. Our
own extraction of that database put every register's clock about 5.5 ps later than on the 2.0 database,
and the 2.0 DEF read back the same way did too, so the timing models and integration tables of 2.1
differed from 2.0's by a few ps while sign-off's extraction gave the same latency on both.

Cause
-----

The technology LEF gives no resistance. The flow sets the layers' resistance with the platform's RC
script and our M8 and M9 values after the libraries are read, and the database keeps them. A DEF carries
no technology values, so a database built from LEF and DEF has zero resistance on every layer. The
extraction then says so and guesses the vias from their size. On the 2.0 database it found no
resistance for the pad layer and V9 alone, and on the database built from LEF and DEF for every layer
from M1 to V9 (the tools notes quote both lines).

Wire resistance comes from the extraction rules and is the same in both, so only the vias change. In
scratch sessions at SS on the 2.0 layout (extraction with the platform's rules, every register clock pin
compared):

.. list-table::
   :header-rows: 1

   * - database
     - mean clock arrival (ps)
     - change at the 13,292 register clock pins
   * - 2.0 database
     - 230.768
     - 
   * - LEF and the 2.0 DEF
     - 236.304
     - +4.05 to +7.05 ps, mean +5.535
   * - the ECO'd database of commit 8814656
     - 236.304
     - mean +5.535
   * - LEF and the 2.0 DEF, then the flow's RC lines
     - 230.768
     - 0.000 at every pin

The capacitance of the 679 clock nets was the same (4.919 pF) and their geometry, rules and vias
identical; their resistors summed to 1.780 MOhm against 1.317 MOhm. Setting only the via resistances
gave the same 0.000. Set before any library is read, the resistances are stored in other units, 1000
times too small, and the arrivals came out 8.0 ps early, so the libraries must come first.

Fix
---

``eco/metal_final.tcl`` reads the slow and macro libraries first and, after the DEF, sets the layers'
resistance as the flow does. ``make metal-layout``, ``make metal-gds``, ``make metal.signoff-views`` and
``make metal.final-checks`` were run again on the ECO's build. The final DEF, netlist and LEF are byte
for byte those of before, so the sign-off runs, which read the DEF and GDS, are unaffected. The own
checks passed 11 of 11, and the integration tables now read from a database with the 2.0 technology
values:

.. list-table::
   :header-rows: 1

   * - figure at 833 ps
     - before
     - after
     - 2.0
   * - mean clock arrival at SS, FF (ps)
     - 236.3, 148.2
     - 230.8, 141.9
     - 230.8 at SS
   * - input headroom at SS: west, east, south (ps)
     - 59.3, 73.7, 61.1
     - 59.5, 77.1, 62.2
     - 59.5, 77.1, 62.2
   * - output headroom at SS: west, east, south (ps)
     - 174.5, 91.8, 95.6
     - 177.0, 93.5, 97.4
     - not compared
   * - lines of ``cse_SS.lib`` that differ from 2.0's
     - 95,029
     - 2,300
     - 

Failed or unchecked
-------------------

- The diagnosis ran in scratch sessions that are not in the repository; the fix's effect rebuilds with
  the commands above.
- After the fix, 154 clock pins of the ECO'd database still differ from the 2.0 database by up to
  0.035 ps, on eight nets whose capacitance differs; they were not traced, and are likely the ECO's
  own wires.
- The release run of ``make signoff`` at 8814656 was made before this fix, so its views carry the shift.
