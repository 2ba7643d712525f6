Run 042: the 900 MHz grade with release 1.1's own settings, to global route
===========================================================================

The grades now share their timing and congestion settings, which were the 1 GHz grade's. To see
whether they serve 900 MHz, the 900 MHz base was built to global route in a folder of its own with a
trial file that set all four back to release 1.1's 900 MHz values (half-period scan enable delay, port
buffers outside the register regions, no area price for repair, no density limit under the lower
queue pair). The log of every stage printed the trial file's lines.

.. code-block:: text

   overflow: route 1 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: route 2 of 2: 4 tracks (M1 0, M2 0, M3 4, M4 0, M5 0, M6 0, M7 0)

All four overflowing gcells lie along the loop region's top edge at x 8.5 to 13.1 um, y 34.8 um, where
run 035 had found the 1 GHz overflow with the walk-state port buffers left outside the region. The
port buffers in the regions therefore serve 900 MHz too. Run 044 tried the other three one at a time.
