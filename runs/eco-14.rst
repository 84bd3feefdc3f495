eco-14: the post-route antenna margin on rel-12's routed database
=================================================================

rel-12 failed only the project's strict antenna check, on one gate inside
GS2 on the net of ``A_ADDR[5]``, which the ECO's second round had rerouted
after judging its margin. Commit baffba2 judges the margin again after each
round's detailed route and adds and routes diodes until no pin is over its
share. This run checked out baffba2 in a clone, copied rel-12's build folder
to it without its sign-off and hand-off folders, and ran the ECO stage from
rel-12's detailed-route database (``make final -o route THREADS=8``), the
final stage, the strict antenna check and the sign-off command for
``dhz150``. It is not a release run: the stages up to detailed route are
rel-12's, from b549fdc. It shared the machine with a release run of baffba2, stopped
once this run showed the cause, and the landing check, so its times are longer than rel-12's (ECO 2,602 s
against 1,814 s).

ECO stage::

  5_2_detail_route extracted: slow setup WNS   0.308 TNS     0.000  hold WNS  -0.003 TNS    -0.003
  SRAM capture registers skewed: 0
  nets given a driving buffer: 3
  SRAM inputs given a buffer: 4
  [INFO RSZ-0032] Inserted 31 hold buffers.
  pins judged for antenna margin: 103416 on routed nets, nets not yet routed: 38, over their share: 27
  diodes added: 27
  (detailed route)
  pins judged for antenna margin: 103485 on routed nets, nets not yet routed: 0, over their share: 1
  diode ant_margin_27 on net16402 at u_store.u_gs4.u_macro/A_DIN[2], cumulative ratio 166.93
  (detailed route)
  pins judged for antenna margin: 103486 on routed nets, nets not yet routed: 0, over their share: 0
  5_3_eco_1 extracted: slow setup WNS   0.307 TNS     0.000  hold WNS   0.135 TNS     0.000
  SRAM capture registers skewed: 0
  [INFO RSZ-0032] Inserted 3 hold buffers.
  pins judged for antenna margin: 103476 on routed nets, nets not yet routed: 6, over their share: 0
  (detailed route)
  pins judged for antenna margin: 103489 on routed nets, nets not yet routed: 0, over their share: 0
  final: slow setup WNS   0.308 TNS     0.000  hold WNS   0.135 TNS     0.000
  final: fast setup WNS   1.996 TNS     0.000  hold WNS   0.051 TNS     0.000

The new check after the first round's routing found one pin over its share,
GS4's ``A_DIN[2]``, which rel-12's second round had found before its
routing; after the second round's routing no pin was over its share.

Strict antenna check, the same marker as in rel-12::

  MARKER Ant.b_Metal3       cumulative ratio   206.98  polygon: (407.355,1131.585;407.355,1132.57;407.485,1132.57;407.485,1131.585)
  (the same two gate shapes of GS2 on Metal3 to TopMetal2)
  FAIL antenna-strict: 10 markers in build/dhz/antenna/antenna_strict.lyrdb

So the net was not changed after its check. ``check_antennas`` on rel-12's
final database reads the net of ``A_ADDR[5]`` at 136.40 on Metal3, before
its driver joins on Metal4, against the share of 140 (70% of the limit) for
an SRAM pin: the strict reading of the kit's deck gives 1.52 times that
figure at this input, more than the factor of 1.29 of record antenna-1 that
set the share. Commit f0b00c9 lowers the share of an SRAM pin to 50%, which
on rel-12's final database puts diodes on the 12 SRAM pins whose ratio lies
above 100 (the highest two are ST's ``A_DIN[2]`` at 138.88, which the deck
passes, and GS2's ``A_ADDR[5]``), and keeps the post-route check of this
commit (run eco-15).

Sign-off of ``dhz150`` on this layout (``-j 4``, without ``--record``, so
its record check compares with the committed record of rel-12, whose
figures it matches within the record's tolerance)::

  PASS  antenna      1 of 1 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS dhz150: 30 passed; not applicable: frozen, rebuilt, levels, faults
