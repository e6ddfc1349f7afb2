CI in lanes, and repeatable GDS
===============================

``make ci`` now runs its steps in lanes side by side, each at a pinned
thread count: the design checks (lint, then the sign-off command's lock,
design, bench, mutants and coverage at 4 threads), the synthesis of both
levels followed by their layout (at the build's thread count, so that CI
repeats every other build), and the proofs of the synthesized netlists
(3 threads). The floorplan and SLVT checks of both layouts come last. No
step was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - time
   * - ``ci-6``
     - ``aa62287``, steps in a row
     - 17 of 17, ``check-route-top`` listed
     - 105.4 min
   * - ``ci-7``
     - ``13fa3b9``
     - 16 of 17: ``check-floorplan`` failed (a chain search limit, mended in
       ``bb5a069``), ``check-route-top`` listed
     - 48.5 min
   * - ``ci-9``
     - ``b138796``
     - 17 of 17, ``check-route-top`` listed
     - 47.2 min

Step times of ``ci-9`` (s), on a machine that also ran a sign-off run and
the project's own checks:

::

    lint 30, signoff-design 2785
    synth-quad 19, synth-top 30, equiv-quad 22, equiv-top 40
    place-quad 50, route-quad 174, check-route-quad 2, equiv-route-quad 26, early-quad 353
    place-top 388, route-top 824, check-route-top 3 (listed), equiv-route-top 35, early-top 883
    check-floorplan 10, check-slvt 4

The design lane (46 min, nearly all of it the top's bench, mutants and
coverage) now sets CI's length; the layout lane took 45 min. The 30-minute
aim is not met. Shorter benches under mutation or a second design lane for
the quad's checks are the next steps.

Two faults showed in the first lane runs. The proof lane refreshed the
synthesis stamp with its own thread count while the layout lane refreshed
it too, and one lane found the other's scratch file gone; every writer now
takes a scratch file of its own, and the proofs take their thread count
from a variable of their own, so the stamps stay those of the build. A
``signoff`` process of a stopped CI run also wrote into the next run's
folder, whose run then refused it; the dry runs since stop every process
that works in the clone before they start.

The GDS writer stamps no time now. The quad's GDS written in the scratch
build folder of ``top-12`` and the one written from ``ci-9``'s clone
(``make gds-quad``), separate builds of the same flow hours apart, have
the same checksum (``8eb2f0dfae06e360864217138953e5f3``), and the top's
routed DEF is the same byte for byte in both. The top's GDS was not
compared.
