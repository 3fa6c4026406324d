Hand-off views of release 1.1 (runs A7 and B1A7)
================================================

``make handoff`` ran in run A7's clone (commit f58e28e, whose A0 files are
those of 8398a82) on A7's routed database and its sign-off run, and again
with ``HANDOFF_B1_DB`` set once B1's sign-off had run. The source check
found the database and GDS among the sign-off report's inputs
(``6_final.odb`` sha256 3b7bb6e32208..., ``6_final.gds`` de6bf2cc244e...).
The views are under ``build/handoff/a0`` and ``build/handoff/b1`` and are
not committed. As for the earlier releases, they show what the block
holds, not a block that the chip can take: A0 ends ``SIGNOFF OPEN``.

A0
--

==============================  =========
Step                            Time
==============================  =========
LEF abstract, pins, spares      10.1 s
timing model, ss 1.60 V 100 C   32.9 s
timing model, tt 1.80 V 25 C    31.8 s
timing model, ff 1.95 V -40 C   31.8 s
GDS, netlist, SPEF, SDC copies  0.2 s
==============================  =========

The LEF abstract is ``MACRO aligner``, ``SIZE 3046.12 BY 1523.2``;
``pins.tsv`` lists 900 pin shapes (716 signal pins on met2 and met3, 184
supply pin shapes on met5).

From ``timing.txt`` (sign-off's slack at each mode and corner; the
hand-off summary reads the worst path per check)::

   check         mode   corner        slack_ns  status  endpoints_missed
   setup         func   ss_100C_1v60  -0.239    fail    31 of 17,204
   hold          func   ss_100C_1v60  0.375     pass    0
   setup         func   tt_025C_1v80  3.439     pass    0
   hold          func   tt_025C_1v80  0.137     pass    0
   setup         func   ff_n40C_1v95  4.492     pass    0
   hold          func   ff_n40C_1v95  0.061     pass    0
   setup         shift  ss_100C_1v60  13.425    pass    0
   hold          shift  ss_100C_1v60  0.119     pass    0
   hold          shift  tt_025C_1v80  0.018     pass    0
   hold          shift  ff_n40C_1v95  -0.014    fail    1 of 17,202

The output checks and the shift mode's setup rows pass and are left out
here; the one hold miss is ``rst_n`` into the core reset synchronizer's
first stage.

From ``ir.txt``::

   VDD   pass    1.0953 % (at most 3), 19.7 mV at eq_coef/macro (1509.95, 248.39)
   VSS   pass    1.1144 % (at most 3), 20.1 mV at eq_coef/macro (1509.95, 248.39)

Spares placed (``spares.tsv``): 261 each of a21oi, a22oi, buf, inv, mux2,
nand2, nand4, nor2, nor4, o21ai and xor2, 78 sdfrtp, 183 sdfxtp and 222
conb ties, none used in A0.

B1
--

``make handoff HANDOFF_B1_DB=build/eco-work/results/sky130hd/aligner/b1``
built B1's views from run B1A7's database and sign-off (``6_final.odb``
sha256 cf124c23e721..., ``6_final.gds`` 51e67ce4dc9e...; verdict
``SIGNOFF OPEN``); A0's views were up to date. The timing models took 35.2,
34.0 and 32.8 s (ss, tt, ff), the abstract 9.7 s. B1's timing summary
gives A0's figures within 2 ps (setup -0.239 ns at ss on 31 of 17,205
endpoints, hold at ff +0.060 ns in the function mode); its drop is 20.1 mV
(1.11%) on VSS. ``eco_spares.rpt`` lists the 68 spares that B1 uses, where
they stand and what each became, and the 3,064 left free.
