ECO revision of the ingress, sixth build (routing stopped)
==========================================================

The flow of commit 892f8ef, that of runs/eco_revision_ingress_5.rst: slow
drivers swapped to SLVT at the revision's start and the wires of the 2,333
signal nets with a pin in x 48 to 72 um, y 128 to 142 um removed. The fifth
build's round 1 had ended with its session, with no database, so round 1
was started again from the start's database by ``make finish views
LEVEL=wue_ingress REVISION=eco THREADS=14``, alone on the machine. The
start was not run again: its stamp matched.

Round 1's repair, global routing and the router's first 15 passes repeated
the fifth build to the count. Violations after each pass of detailed
routing at 14 threads:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
   * - 0 to 9
     - 23,245, 6,171, 4,658, 2,605, 1,845, 1,252, 897, 732, 622, 473
   * - 10 to 19
     - 312, 242, 238, 203, 152, 148, 145, 163, 117, 117
   * - 20 to 29
     - 117, 93, 78, 73, 61, 61, 51, 48, 48, 33
   * - 30 to 42
     - 33, 28, 28, 28, 28, 27, 27, 27, 27, 21, 21, 21, 21

Peak memory 40.3 GB. The 43 passes took 3 h 7 min; pass 43 had run 20
minutes when the build was stopped at 21 violations, since the router
could not reach its 64th pass within the session. Round 1 wrote no
database.

Where the violations lay, from the router's reports every eighth pass:

.. list-table::
   :header-rows: 1

   * - After pass
     - Violations
     - In the cleared box
     - In x 55 to 60 um, y 130 to 138 um
   * - 8
     - 622
     - 440
     - 203
   * - 16
     - 145
     - 145
     - 84
   * - 24
     - 61
     - 61
     - 47
   * - 32
     - 28
     - 28
     - 24
   * - 40
     - 21
     - 21
     - 21

The 21 violations after pass 40 stand at eight spots (condensed from the
router's report, one line per spot)::

    Metal Spacing  VDD net39416          (55.317, 130.426) M3
    Metal Spacing  VDD net35687          (59.637, 136.333) M3
    Metal Spacing  VDD net35172          (59.637, 137.413) M3
    Metal Spacing  VSS net37771          (55.028, 131.736) M4
    Short          VSS net37938          (59.348, 133.920) M4
    EOL spacing and keep-out  net36914 net37821  (55.013, 132.408) M2
    EOL spacing and keep-out  net36949 net37892  (56.255, 132.678) M2
    EOL spacing and keep-out  net35885 net37527  (55.283, 131.364) M2
    EOL spacing and keep-out  net36556 net37527  (58.145, 132.948) M2

Of the twelve signal nets named there, two are driven by buffers that
round 1 resized (place37821 to BUFx12f, place39416 to BUFx8); the others
are nets of the cleared box that the round did not change. Five spots are
signal wires against VDD or VSS shapes on M3 and M4.

What follows in the flow (commit c851190): the ingress's revision ends
each round's router after 30 passes (``ECO_DR_END_ITER``), where this
build stood at 33 violations, so that round 1 writes its database; round 2
then removes and routes again every net within 2 um of a violation left.
No layout picture: the round wrote no database.
