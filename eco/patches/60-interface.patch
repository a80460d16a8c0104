Interface specification: STATUS[3] acc_sat, STATUS[4] xfe_sat, the edge at which each rises, ID fields and 0x4F58_0101

diff --git a/doc/interface.rst b/doc/interface.rst
index ba60a50..60a54d5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -283,14 +283,15 @@ core and changes nothing. The mapped addresses are 0x0000 to 0x0008 and
 ========== ================ ====== ======= =====================================
 address    name             access reset   fields
 ========== ================ ====== ======= =====================================
-0x0000     ID               R      see     0x4F58_0100: [31:16] design code
+0x0000     ID               R      see     0x4F58_0101: [31:16] design code
                                            0x4F58, [15:8] version 0x01, [7:0]
-                                           metal revision 0x00
+                                           metal revision 0x01
 0x0001     CTRL             RW     0       [0] run
 0x0002     XFE              RW     0x38    [3:0] shift (0 to 15), [5:4] leak k-1
 0x0003     RP_ID            RW     0       [6:0] identity in rp_tuser[15:9]
 0x0004     STATUS           R/W1C  0       [0] frame_err, [1] drop_late,
-                                           [2] col_err (sticky, write 1 to
+                                           [2] col_err, [3] acc_sat,
+                                           [4] xfe_sat (sticky, write 1 to
                                            clear); [8] in_frame, [9] idle,
                                            [10] clearing, [11] draining,
                                            [12] ready (read only)
@@ -302,15 +303,44 @@ address    name             access reset   fields
                                            [11:0] I, [23:12] Q
 ========== ================ ====== ======= =====================================
 
-The revision field of ID changes only with a metal-only change of the
-layout, which flips its tie cells. Software reads the version and the
-revision to tell releases apart.
+ID reads 0x4F58_0100 in releases 1.1 and 1.2, whose metal revision is
+0x00, and 0x4F58_0101 in release 1.2.1. The eight revision bits come from
+tie cells, so a metal-only change of the layout can set a new revision by
+flipping them. Software reads the version and the revision to tell releases
+apart.
 
 The XFE reset value gives a transform input shift of 8 and a leak shift
 ``k`` of 4. A write to STATUS clears each sticky bit written with 1 and
 leaves its read-only bits alone. A sticky bit is set by its event (a sample
-framing error, a late-drain drop, a column framing error). If the event
-and the write that clears the bit coincide, the bit stays set.
+framing error, a late-drain drop, a column framing error, a clipped sum, a
+clipped transform input). If the event and the write that clears the bit
+coincide, the bit stays set.
+
+``acc_sat`` is set when a sum that is written to an accumulator bank was
+clipped to 24 bits, in the I or Q part of any code, for either receiver.
+Sums of a period that is not written (a dropped period) do not count.
+``xfe_sat`` is set when the transform engine's input scaling,
+``sat16(sum >> XFE.shift)``, clips the I or Q part of a point before the
+range IFFT. Returned columns enter the Doppler transform as they arrive, 16
+bits wide, so nothing is clipped at its input and ``xfe_sat`` covers the
+range IFFT alone. Saturation inside the transforms is not reported.
+
+Each saturation flag is registered once beside the logic that clips (in
+each bank group, and in the engine's scaling) and then sets its sticky bit
+at the next clock edge:
+
+======= =========================================== ================================
+bit     flag register takes the event at the edge   sticky bit is set at
+======= =========================================== ================================
+acc_sat at which the write register and the bank's  the next edge, at which the bank
+        port registers take the clipped sum         stores the sum
+xfe_sat at which the engine's point queue takes the the next edge, the fifth after
+        clipped point                               the bank read of the sum
+======= =========================================== ================================
+
+A STATUS read that the core takes in the cycle that begins at that edge
+returns the bit set. One taken in the cycle that ends at it does not yet
+show the event.
 
 The counters wrap at 2^16. Any write to a counter clears it, whatever the
 data. If an event and that write coincide, the event is counted after the
