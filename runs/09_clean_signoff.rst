Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit c6fd373 with an empty build
folder: synthesis, the layout from floorplan to ECO, the final stage, the GDS
merge and the hand-off views, then the whole sign-off run and the project's
own checks. It took 25 min 11 s on this machine with the layout tool at four
threads.

::

   SIGNOFF PASS cmp_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed

The figures equal those of run 07 to the last digit (setup +100.4 ps at SS,
hold +10.3 ps at FF, IR drop 1.19%, 29.9 mW, 22,459 synthesized cells), and the
``record`` check found every main figure within 2% of ``runs/signoff.csv``.
The own checks gave the figures of run 08. The clone stood outside the
project's folder, so the lock check had no locked files to compare there and
printed N/A; it passes in the project's own checkout.

The layout stages inserted 2,034 hold buffers: 1,273 at the clock tree stage,
759 at routing and 2 in the ECO.
