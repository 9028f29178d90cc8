.. -----------------------------------------------------------------------------
.. F07_F13_congestion.rst
.. Global routing congestion at the spine, runs F7 to F13
.. -----------------------------------------------------------------------------

=====================================================
Run record: global routing congestion at the spine
=====================================================

1 Failure
=========

Run F7, the first of the outline at RTL freeze to reach global routing, left
176 gcell edges over their adjusted capacity, all of them vertical:

::

  [INFO GRT-9010] 176 gcell edges exceed the adjusted capacity by 323 tracks; all have free tracks.

Of the 138 entries of the congestion report, 106 lay between x = 1,550 and
1,650 um and y = 600 and 750 um (die coordinates), which is the gap between
the spine's east end and candidate 2, and 27 lay east of candidate 2 next to
the downlink pins. Their nets were mostly the confidence SRAMs' pins, the
corrector's message and entry data, and the downlink data. The gap was 42 um
wide, and the placer had filled it with cells at 60 to 120% of its area in
20 um squares.

2 Diagnosis
===========

Everything that the corrector exchanges between the upper and the lower band
of the east region must pass beside candidate 2, which is 416.64 um long at
mid-height. With the spine starting at x = 690 um the east region was 500 um
wide, which left the two gaps beside candidate 2 about 42 um each. The west
region held 228,000 um2 of cells in 0.66 mm2, a density of 35%, far below the
60% that the plan had allowed for, because the demodulator lanes settled in
the bands.

3 Fixes
=======

Each fix was judged at global routing.

=====  =======================================================  =============
Run    Change                                                    Edges over
=====  =======================================================  =============
F7     spine at x = 690 um, channel 30 um                        176
F8     spine at x = 600 um                                       12
F9     soft blockages in the spine channel's mouths and east     2
       of the spine
F10    soft blockage at the spine's west end as well             1
F11    spine channel 40 um                                       1
F12    Metal2 capacity cut in the spine channel                  6
F13    spine channel 50 um                                       0
=====  =======================================================  =============

The edges left after F9 lay at the spine's corners and in its channel, each one
track over the adjusted capacity. Run F12 set a region adjustment on Metal2 in
the channel, expecting it to replace the layer's 0.65, but the command takes
capacity away in addition, so it was taken back. A 50 um channel carries the
wires between the bands that the demodulator lanes make, and gave no
overflow. Candidate 2 then has 77 um on its west side and 76 um on its east
side.

=======================  ==========  ==========
Figure                   F7          F13
=======================  ==========  ==========
Edges over capacity      176         0
Setup WNS at global      1.265 ns    1.178 ns
routing, slow corner
Router violations        not routed  0
=======================  ==========  ==========

4 Unchecked
===========

The power grid's static drop was computed on the outline of the plan (runs F1
to F3) and was not run again on this outline.
