mutants-1: coverage and mutants of the bench
============================================

``signoff run signoff/dhz.toml --only bench,coverage,mutants`` at commit
e6985c0. All three checks pass::

  lines     99.185 % (at least 90), 973 of 981 covered
  branches  99.054 % (at least 90), 419 of 423 covered
  all       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  control   70 % (at least 70), 14 of 20 caught

The first draw, at commit 87cb09b, had eight survivors. The divider's
saturation compare (mutant 9, a bit of the divisor stuck at 0) is now caught:
the scenes run ends with three haze frames dimmed to 38/256, which brings the
reference light to 130, and the stuck bit then saturates ``q`` on 71 nodes of
the next set.

The control draw passes exactly at its bar, so a change in the window or the
refinement can drop it below. The seven survivors and why no test reaches them:

======== ================================================== =========================================
Mutant   Change                                             Why no output changes
======== ================================================== =========================================
18       ST read enable stuck at 1                          the extra read is a write-through whose
                                                            captured data the refinement never uses
92       window ``base`` tracks idle cycles                 the base is at most one word ahead and a
                                                            word is replaced only once no pixel needs it
94       grid clock enable held on while a write is held    clock gating only
95       ``b_new`` at column 0                              extra row-buffer reads and one window shift
                                                            that column 2 overwrites
96       ``b_rows`` one row past the flush                  writes a row-buffer half already read
109      prefetch read-valid without reset                  one window write in reset, refilled before
                                                            the first recovered frame
103      scan enable on a clock gate's test pin             clock gating only
======== ================================================== =========================================

These rest on reading the RTL, not on a proof. Mutants 94 and 103 would be
set aside as power-only only if the tool's proof finished, which it did not
on this design.
