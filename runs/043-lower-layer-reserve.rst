Run 043: M2 and M3 reserves of 0.22
====================================

The overflow of run 041 sat on M2 to M4 in the scoreboard's slot logic, one or two tracks over in
single gcells. M2 and M3 kept the platform's quarter of their tracks for pin access. Both grades were
routed again from their clock-tree stage with 0.22 on M2 and M3 (eight threads).

================= ============================ ============================
grade             first route / after repair   detailed route
================= ============================ ============================
1 GHz             0 / 0 tracks                 0 violations
900 MHz           1 / 0 tracks (M6)            not run
================= ============================ ============================

The 900 MHz track lay at the west edge of staging SRAM 0 (x 128.8 um, y 35.3 um), in a gcell of 2
tracks of M6 that the SRAM's edge cuts, on three repair buffers' nets. Run 044 followed.
