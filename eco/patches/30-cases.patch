Test cases: expected acc_sat and xfe_sat at the end of each case in meta.hex

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7bf2549..ff45607 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,7 +20,9 @@ The counts in ``meta.hex`` are, in order: sample lines, column beats, range
 profile beats, Doppler beats, frames taken (all 64 periods received), frames
 dropped by a framing error, framing errors, column framing errors, code
 periods that reach the accumulator (each has its latency checked) and frames
-dropped for a late drain.
+dropped for a late drain. Two flags follow, 1 or 0: ``STATUS.acc_sat`` and
+``STATUS.xfe_sat`` as expected at the end of the case. No case sets
+``acc_sat``, because 32 products of at most 2^16 need only 22 of the 24 bits.
 
 A frame's settings must be in the registers when it is handed to the drain,
 151 cycles after its last sample. Cycles after the end of ``samples.hex``
diff --git a/tests/cases/drop_late/meta.hex b/tests/cases/drop_late/meta.hex
index f1a7521..962da61 100644
--- a/tests/cases/drop_late/meta.hex
+++ b/tests/cases/drop_late/meta.hex
@@ -9,3 +9,5 @@
 00000000
 000000c2
 00000001
+00000000
+00000000
diff --git a/tests/cases/framing/meta.hex b/tests/cases/framing/meta.hex
index 0436400..310fbc3 100644
--- a/tests/cases/framing/meta.hex
+++ b/tests/cases/framing/meta.hex
@@ -9,3 +9,5 @@
 00000003
 000000dd
 00000000
+00000000
+00000000
diff --git a/tests/cases/fullscale/meta.hex b/tests/cases/fullscale/meta.hex
index 428f140..abeedbd 100644
--- a/tests/cases/fullscale/meta.hex
+++ b/tests/cases/fullscale/meta.hex
@@ -9,3 +9,5 @@
 00000000
 00000080
 00000000
+00000000
+00000001
diff --git a/tests/cases/settings/meta.hex b/tests/cases/settings/meta.hex
index dfc2b50..27eff96 100644
--- a/tests/cases/settings/meta.hex
+++ b/tests/cases/settings/meta.hex
@@ -9,3 +9,5 @@
 00000000
 000000c0
 00000000
+00000000
+00000001
diff --git a/tests/cases/spill/meta.hex b/tests/cases/spill/meta.hex
index 9334e23..c02234d 100644
--- a/tests/cases/spill/meta.hex
+++ b/tests/cases/spill/meta.hex
@@ -9,3 +9,5 @@
 00000000
 00000100
 00000000
+00000000
+00000000
diff --git a/tests/cases/workload/meta.hex b/tests/cases/workload/meta.hex
index eeb284c..b477d46 100644
--- a/tests/cases/workload/meta.hex
+++ b/tests/cases/workload/meta.hex
@@ -9,3 +9,5 @@
 00000000
 000000c0
 00000000
+00000000
+00000001
