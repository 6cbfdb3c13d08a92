ECO revision of the ingress, fifth build (routing, not ended)
=============================================================

The flow of commit 9ec13ca: as in runs/eco_revision_ingress_3.rst (slow
drivers swapped to SLVT at the revision's start), and the start also
removes the wires of every signal net with a pin in x 48 to 72 um, y 128
to 142 um (``ECO_START_CLEAR_BOX``), the box where the router of the third
and fourth builds stalled. Started by ``make finish views LEVEL=wue_ingress
REVISION=eco THREADS=14``, alone on the machine. From the start's log::

    eco_start: 315 nets over 110 ps after 864 swaps
    eco_start: wires of 2333 signal nets with a pin in {48 128 72 142} um removed

Round 1's repair is that of the third build (253 drivers resized, 64 nets
split, 107 cells added, 692 nets routed again, flow-side setup +6.48 ps
and hold +6.01 ps); 2,333 more nets have no wire and are routed by the
detailed router from their guides.

Detailed routing at 14 threads, violations after each pass, against the
third build's:

.. list-table::
   :header-rows: 1

   * - Passes
     - This build
     - Third build
   * - 0 to 5
     - 23,245, 6,171, 4,658, 2,605, 1,845, 1,252
     - 15,457, 4,320, 3,674, 2,238, 1,712, 1,214
   * - 6 to 11
     - 897, 732, 622, 473, 312, 242
     - 952, 825, 801, 679, 539, 451
   * - 12 to 14
     - 238, 203, 152
     - 353, 330, 261

Passes took 2 to 9 minutes; peak memory 40.5 GB. After pass 8, 440 of the
622 violations lay in the cleared box and 103 in x 50 to 60 um, y 210 to
220 um, in the crowded area to the north.

The box's nets laid out anew bring the count down faster from pass 6 on,
and it was still falling after pass 14 (152), where the third build had
stalled between 250 and 330. State at this record: round 1's
routing was still running, with no database; the build folder keeps each
round's database once the round ends, so a later build goes on from there.
