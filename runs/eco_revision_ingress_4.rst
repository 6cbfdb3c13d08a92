ECO revision of the ingress, fourth build (routing stopped)
===========================================================

The flow of commit 488df59: as in runs/eco_revision_ingress_3.rst, with M2,
M3 and M4 kept back by 60%, 50% and 45% in x 40 to 80 um, y 115 to 145 um
during the rounds' global routing. Started by ``make finish views
LEVEL=wue_ingress REVISION=eco THREADS=14``; the revision's start and its
864 swaps were kept, so round 1 ran again from its repair, which was that
of the third build (253 drivers resized, 64 nets split, 107 cells added,
692 nets routed again; flow-side setup +6.48 ps, hold +6.01 ps). The log
confirms the setting::

    routing: M2 keeps 60% back in {40 115 80 145} um
    routing: M3 keeps 50% back in {40 115 80 145} um
    routing: M4 keeps 45% back in {40 115 80 145} um

Global routing reported no overflow. Detailed routing at 14 threads,
violations after each pass, against the third build's::

    this build    15,423  4,415  3,674  2,185  1,597  1,228  1,034    903    704
    third build   15,457  4,320  3,674  2,238  1,712  1,214    952    825    801

Peak memory 39.1 GB; passes took 2 to 7 minutes. The curve is the third
build's, so the setting changes little, and the run was stopped after
pass 8, 40 minutes into routing, to free the machine for the bank's
sign-off run. It has no database.

After pass 8, 656 of the 704 violations lie in x 40 to 80 um, y 115 to
145 um, and 596 of them in x 50 to 70 um, y 130 to 140 um. A probe of the
round's input database counted in that 20 x 10 um box 891 cells covering
116.0 um2 (58%), 214 of them OAI22x1 and 190 OA22x2, and 1,510 signal nets
with a pin there; 10 of the 253 resized drivers stand in it. The box is
pin-dense logic that the base revision's router had to lay out as a whole;
every net that the round routes again through it must find room among
fixed wires.

Not tried yet: routing again every net with a pin in that box, so that the
router lays it out anew as the base revision's router did, or mending the
slow pins there without changing a net that has a pin in it.

The setting was taken out of flow/settings.mk again after this build,
since it did not change the router's course.
