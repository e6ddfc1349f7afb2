Both layouts rebuilt by make from a clean checkout
==================================================

The ECO settings changed after ``top-20`` was routed (commits ``8dcb139``,
``9b130a6`` and ``ad0ddc4``), and every stage hashes its level's settings,
so ``make`` now lays out both levels again from synthesis. ``top-21`` had
kept the stages up to routing of ``top-20``, and that rebuild had not been
run.

Run ``rebuild-1`` is ``make gds-quad`` and then ``make gds-top`` on a clean
checkout of commit ``9502b9c`` into an empty build folder, with the
committed thread counts (eight for synthesis, six for the layout stages),
beside a whole sign-off run of the top. Every stage ran, from synthesis to
the GDS of each level.

.. list-table::
   :header-rows: 1

   * - level
     - started
     - GDS written
     - GDS checksum
     - same as
   * - quad
     - 15:46
     - 15:50
     - ``966ba8e64f9f3a9ad7d64edda9b88623``
     - ``quad-10``
   * - top
     - 15:50
     - 16:07
     - ``63c4a4558008fe76006b3e0a54095173``
     - ``top-21``

Each stage's DEF equals the one in the build folder of ``quad-10`` and
``top-21``, from the scan swap to the final stage, and so do both
synthesized netlists, the final netlists and the parasitics of each
corner. The committed flow therefore builds the signed-off quad and the
top that is judged in ``so-top-12``.

Not run: the hand-off views and the sign-off runs on this build folder.
They read the same files.
