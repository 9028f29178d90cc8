.. -----------------------------------------------------------------------------
.. R2_release.rst
.. Release runs R1 and R2 from clean clones
.. -----------------------------------------------------------------------------

=============================================
Run record: R1 and R2, release from a clone
=============================================

Each release run was ``make signoff`` in a fresh clone of the repository, with
an empty ``build/`` and a home folder of its own, so that every result came
from committed files. ``make signoff`` builds the base to GDS and its views, runs
the base's sign-off and the project's own checks on the final views, makes the
late change on the base's routed database, runs its sign-off, proof and scan
shift, and ends with the chip top's acceptance of both revisions. Neither run
used ``--record``, so sign-off's record check compared each run's figures with
those of runs S3 and E5 in ``runs/signoff.csv``.

Run R1, on commit ``98ccec0``, signed off the base (SIGNOFF PASS, record 63 of
63 figures within 2%) and passed the own checks, then failed the late change's
sign-off::

  error run: the design's bench: there is no file build/eco/tb/orr_model.sv

``make signoff`` had not built the late change's patched testbench, which the
working folder already held from an earlier ``make eco-bench``. The target now
makes ``eco-rtl`` first.

Run R2, on commit ``18eaa4d``, took 47 minutes and passed every step.

================================  =================  =================
Figure                            Base               Late change
================================  =================  =================
verdict                           SIGNOFF PASS       SIGNOFF PASS
record check                      63 of 63           64 of 64
setup slack, slow (ns)            +1.169             +1.169
hold slack, fast (ns)             +0.117             +0.117
static drop                       1.02%              1.02%
power (mW)                        20.09              20.12
placed cells                      30,455             30,592
cells added                                          137
own checks                        scan-sim, xcheck,  eco-eqcheck,
                                  check-floorplan    eco-scan-sim
acceptance                        pass               pass
================================  =================  =================

The figures equal those of S3 and E5 and of the README. The revision check
passed on the clone's views: outline 2,073.6 x 1,357.02 um, 227 pins, six
obstructed layers and the pin order agree. The lock check was not applicable,
because the clone stood outside the project's own folder.
