.. -----------------------------------------------------------------------------
.. F19_F20_sram_hold.rst
.. Hold margin into the SRAMs, flow runs F19 and F20
.. -----------------------------------------------------------------------------

==========================================
Run record: hold margin into the SRAMs
==========================================

Sign-off run S2 passed with a hold slack of +0.032 ns at the fast corner, on the
address inputs of the window store's SRAMs. The flow's hold repair aims 0.15 ns
past zero on routed estimates, and those inputs lose 0.09 to 0.12 ns of it by
extraction. Run F15 had bought margin with a hold margin of 0.20 ns for every
endpoint, which cost 19,400 um2 of delay cells, and was taken back.

Both runs below start from the detailed placement of F17 (RTL at ``22496f6``)
and repeat the stages from the clock trees on.

* F19. Each SRAM had a leaf buffer of its own at the end of the tree. The clock
  pin now moves to that buffer's input and the buffer goes, so the SRAM sees the
  clock one buffer earlier. Its read path, which binds setup, gains the same.
* F20. F19, and while hold is repaired after the trees and on global routes, the
  SRAM clock pins carry a hold uncertainty of 0.15 ns in place of 0.05 ns. The
  extra margin is spent only on the paths into the SRAMs.

The figures are the flow's own at the finish stage, with extracted wires at
nominal RC.

==============================  ===============  ===============  ===================
Figure                          F17              F19              F20
==============================  ===============  ===============  ===================
setup slack, slow (ns)          +1.179           +1.248           +1.248
hold slack, fast (ns)           +0.052           +0.063           +0.118
worst hold endpoint             SRAM address     SRAM address     ``downlink_data``
cell area (um2)                 511,969          510,017          512,724
router DRC markers              0                0                0
==============================  ===============  ===============  ===================

In F19 the earlier SRAM clock went into fewer hold buffers rather than into
margin, because the repair stops at its target. F20 keeps both changes: the worst
SRAM input now holds with about 0.1 ns more than in F17, at 755 um2 more cells,
a twenty-sixth of what F15 cost. Sign-off figures for the changes come with the
next whole sign-off.
