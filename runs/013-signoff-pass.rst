Run 013: whole sign-off of the frozen RTL's layout
==================================================

The layout of run 012 was judged again by the whole sign-off run after the two stale pending rows
were removed and the figures of run 012 committed in ``runs/signoff.csv``. Nothing was rebuilt.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1770 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 012 (setup +105.2 ps at SS, hold +11.1 ps at FF, static drop 2.59%,
0 DRC). The project's own open items of run 012 (the loop's ECO reserve, the global-route overflow
and the loop's clock branch) are not judged by the sign-off command and stay in ``signoff/pending``.
The ECO revision has no layout yet.
