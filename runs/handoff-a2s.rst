Hand-off views of run A2S
=========================

The hand-off views of stepping A0 were built again from run A2S (the outline
grown by 20%, routed to GDS with 21,394 router violations left) and its
sign-off run in ``build/signoff/aligner``, which ended ``SIGNOFF FAIL``. As
for run A1, the views show that the hand-off builds from the new layout and
what it holds, not a block that the chip can take.

The command was ``make handoff FLOW_VARIANT=a2s
HANDOFF_DIR=build/handoff-a2s`` on commit feafcd8. The source check found
the database and GDS among the sign-off report's inputs (``6_final.odb``
sha256 c031926a759f..., ``6_final.gds`` 1092b32e8ae5...). B1 was not built,
since its ECO stops one buffer short (``signoff/pending``, ``b1_rehearsal``).

==============================  =========
Step                            Time
==============================  =========
LEF abstract, pins, spares      8.4 s
timing model, ss 1.60 V 100 C   28.2 s
timing model, tt 1.80 V 25 C    27.8 s
timing model, ff 1.95 V -40 C   28.3 s
GDS, netlist, SPEF, SDC copies  0.2 s
==============================  =========

From ``timing.txt``:

::

   check         mode   corner        slack_ns  status  endpoints_missed
   setup         func   ss_100C_1v60  -19.704   fail    448 of 17,331
   hold          func   ss_100C_1v60  -1.255    fail    136 of 17,327
   setup         func   tt_025C_1v80  -2.521    fail    5 of 17,331
   setup         func   ff_n40C_1v95  3.867     pass    0
   hold          func   ff_n40C_1v95  -0.427    fail    242 of 17,327
   setup         shift  ss_100C_1v60  8.296     pass    0
   hold          shift  ss_100C_1v60  -1.255    fail    137 of 17,329

The IR summary again has no figure, since sign-off's ir check could not
count the delay cells whose supply pins are on no net (``aligner:ir``).
``spares.tsv`` lists 14 kinds, none used in A0; ``pins.tsv`` 876 pin
shapes. The pin table of ``doc/integration.rst`` is still run A1's and
must be redrawn from ``pins.tsv`` for the grown outline. No chip-level run
has read these views.
