Runs
====

One row for each run that reached a new stage or decided something. Slack is
at the slow corner in ns. Area is the standard-cell area in um2, macros apart
(985,392 um2). Cells are standard cells without fill or physical cells.

============= ====================== ========== ====== ====== ======== ========= ===== ======= =======
Run           Stage reached          Commit     WNS    TNS    Hold     Overflow  DRC   Area    Cells
============= ====================== ========== ====== ====== ======== ========= ===== ======= =======
synth-hier-1  hierarchical synthesis see record n/a    n/a    n/a      n/a       n/a   593,245 37,458
place-1       detailed placement     see record -0.13  -0.25  -0.66    n/a       n/a   737,662 48,842
============= ====================== ========== ====== ====== ======== ========= ===== ======= =======

Hold in ``place-1`` is before the clock tree, with ideal clocks. Overflow and
DRC need a routed design, which no run has reached yet.
