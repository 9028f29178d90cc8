.. -----------------------------------------------------------------------------
.. R3_release.rst
.. Release run R3 of release 1.1 from a clean clone
.. -----------------------------------------------------------------------------

===========================================
Run record: R3, release 1.1 from a clone
===========================================

Run R3 was ``make signoff`` in a fresh clone of commit ``2b94c21``, with an
empty ``build/``, as R2 was for release 1.0. It built the gated base to GDS and
its views, signed it off, ran the own checks on the final views, made the late
change on the base's routed database, signed that off with its proof and scan
shift, and ended with the chip top's acceptance of both revisions. It did not
use ``--record``, so sign-off's record check compared its figures with those
of S5 and E6 in ``runs/signoff.csv``. It took 53 minutes and passed every step.

================================  =================  =================
Figure                            Base               Late change
================================  =================  =================
verdict                           SIGNOFF PASS       SIGNOFF PASS
record check                      63 of 63           64 of 64
setup slack, slow (ns)            +1.253             +1.245
hold slack, fast (ns)             +0.126             +0.126
static drop                       0.53%              0.53%
power (mW)                        11.75              11.77
placed cells                      30,548             30,685
cells added                                          137
own checks                        scan-sim, xcheck,  eco-eqcheck,
                                  check-floorplan    eco-scan-sim
acceptance                        pass               pass
================================  =================  =================

The figures equal those of S5 and E6 and of the README. Scan shift passed on
all nine chains of both revisions (504 to 510 flip-flops), the reset
simulation saw no unknown output, and the revision check found the outline,
227 pins, six obstructed layers and the pin order equal. The lock check was not
applicable, because the clone stood outside the project's own folder. The
commits after ``2b94c21`` change documents and run records only.
