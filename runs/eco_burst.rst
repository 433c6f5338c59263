Release 1.1 ECO on the routed top
=================================

Release 1.1 adds the burst length (``PASSES``, ``PLAYED``, ID 0x4450_02NN)
to the top as a functional ECO on release 1.0's routed database. The tile
does not change. Run b2 is ``make eco-final``, started on commit
``0a151cf``; its judge step ran the reporting of ``9eaa1d6``, which was
committed while the stage ran and changes no database. The stage's hash was
then taken again for ``4321bc7``, where the frozen table moved out of the
stage, so that make keeps b2 for the committed scripts. It ran on the top
of release 1.0 rebuilt by make from an empty ``build/``
(tile e3 and top n6 rebuilt from ``5648efa``: the tile's sign-off run s21
and the top's timing run s22 repeat their recorded figures exactly).

Patch
-----

``flow/eco/changed.sh`` compares every endpoint of the two synthesized
netlists as a function of flops, macros and ports (Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` with every flop cut open). 88 existing
endpoints changed function: 81 flops of the register port (request, answer
and read data, port state), four of the sequencer (``stop_pending``,
``stop_ready``, ``play_bank``, ``bank_pending``) and the three
``apb_prdata`` outputs that were tied low. The flops that read ``trig_in``
(``armed``, ``start_stage``, ``playing``) are proven unchanged.

A structural comparison alone had marked 508 endpoints, 312 of them only
restructured by synthesis (224 ``kernel_data`` bits and ``playing``,
``start_stage`` and ``armed`` among them). Copying those cones would have
put new gates on ``trig_in``'s path, so only the 88 endpoints and the 54 new
flops take cones from the new netlist.

=====================================  ==========
item                                   run b2
=====================================  ==========
endpoints changed or new               196
gates copied (buffers counted)         924
new flops (scan flops)                 54
clock, scan enable and port buffers    13
repair buffers                         6
start cells removed                    301 (285 gates, 13 buffers, 3 ties)
start cells moved or resized           0
fill removed and put back              1,093 and 1,076
nets rerouted (ECO count)              1,308
routing violations                     0 (2,084 to 0 in five passes, the repair's reroute 48 to 0)
wall time                              44 min 44 s at 8 threads, final report and GDS 1 min 41 s
=====================================  ==========

The patched netlist and the netlist written from the ECO'd database are
each proven equal to the new synthesis at all 6,646 points, and sign-off's
``equiv`` proves the final netlist against the same synthesis. The flow's
own scan shift passes on the ECO'd top with 38,468 flops: 51 new flops in
chain 8 (now 951) and 3 in chain 9 (now 301). The whole top flow of release
1.0 took 59 min in a clean rebuild, so the ECO saves about a quarter of it
and keeps every start cell where it stood.

What failed on the way
----------------------

- The first trial hung each new flop on the clock leaf of its nearest
  start flop. The added clock load delayed the sequencer's leaves, and the
  hold repair that followed put a buffer on ``trig_in``'s path: setup from
  ``trig_in`` fell from +32.64 to +14.17 ps at SS. The 16 ``PASSES`` flops
  on one ``scan_en`` leaf also took it to 342 ps, over the 320 ps limit.
  The new flops now take their clock from three leaf buffers of their own,
  and their scan enable from seven buffers of their own, and port nets are
  not touched by the repair.
- The repair's ``repair_design`` crashes or stops (RSZ-0074) on a routed
  database read from disk, so slew is repaired by upsizing the patch's own
  drivers only. No net was over the limit on b2.
- Extraction drops the router's patch shapes from the wires in memory, so
  every extraction runs in a session that writes no database.

Timing before and after
-----------------------

Extracted wires, flow constraints of the ECO (``scan_en`` bounded at the
10 ns shift period), setup at SS and hold at FF, in ps.

=====================================  ==========  ==========
path or endpoints                      before      after
=====================================  ==========  ==========
``trig_in``, setup (SS)                +32.64      +31.62
``trig_in``, hold (FF)                 +12.12      +11.51
unchanged endpoints, worst setup (SS)  +32.64      +31.62
changed and new endpoints, setup (SS)              +153.51 (``played[9]``)
changed and new endpoints, hold (FF)               +26.83 (``request_address[7]``)
``scan_en``, setup against 10 ns (SS)  +6,209.2    +6,119.8
``scan_en``, hold (SS)                 -58.86      +40.60
``scan_en``, hold (FF)                 -45.96      +2.43
=====================================  ==========  ==========

No new load lands on ``trig_in``. Its paths lose about a picosecond because
the three new clock buffers are one more load each on the sequencer's clock
feeds, which moves the register that its input budget is referenced to.
The sequencer's changed flops lose setup to the new burst logic
(``stop_ready`` from +537.8 to +185.8 ps) and keep at least +150 ps.

With its own paths bounded, ``scan_en`` is timed and repaired in the ECO
for the first time. Its worst setup slack against the 10 ns bound is
6,119.8 ps at SS, so its worst arrival, with the setup time of the enable
pin, is about 3.9 ns. Its hold from the port was 58.9 ps short in release
1.0, where no mode timed it; the repair's six buffers bring it to +2.4 ps
at FF. Sign-off still holds ``scan_en`` by case analysis in both modes.

Sign-off of the ECO'd top
-------------------------

Run b3 runs ``signoff/dpd_top_burst.toml`` (the locked limits, the power
settings of release 1.0, the ``[frozen]`` table and the ECO's own goals) on
the ECO'd top with every check but ``drc``, and all 30 pass. The
``drc`` run b4 did not finish. The whole configuration then passed twice:
in the clean build c1 (``make signoff`` from an empty ``build/``, whose ECO
wrote the same database as b2 in 37 min) and in the release run r5, each
**SIGNOFF PASS dpd_top_burst** with 32 checks, ``drc`` among them (269 of
1,344 windows). The check lines are in ``signoff_top_burst_b3.txt`` and
``release_top_burst_r5.txt``, and the ECO stage's progress lines in
``eco_b2.txt``.

========================================  ===========  ===========
figure                                    1.0 (m2)     1.1 (b3)
========================================  ===========  ===========
setup, SS (``trig_in`` to ``playing``)    +40.17 ps    +35.27 ps
hold, FF (``trig_in``)                    +12.33 ps    +12.53 ps
drop, VDD and VSS                         1.47, 0.84%  1.48, 0.84%
power on the workload                     147.01 mW    147.08 mW
clock slew, TT                            40.9 ps      55.5 ps
cells placed and routed                   9,885        10,581
frozen: moved, resized                                 0, 0
frozen: added, removed                                 997, 301
frozen: nets rerouted                                  1,728
========================================  ===========  ===========

Sign-off loses 4.9 ps of setup on ``trig_in``, where the ECO's own timing
on the flow's constraints saw 1 ps. The worst path of each run
(``timing/func/SS/setup.rpt`` of the 1.0 sign-off on n6 and of b3, read
side by side) splits the loss in three, in ps:

=============================================  ======  ======  ======
part of the path                               1.0     1.1     loss
=============================================  ======  ======  ======
launch: clock at the input budget's reference  766.3   775.7   -9.4
data from ``trig_in`` to ``playing``           197.3   201.9   -4.6
capture: clock at ``playing``                  1552.0  1560.1  +8.1
setup time of ``playing``                      31.2    30.2    +1.0
=============================================  ======  ======  ======

- The input budget is referenced to the register whose clock arrival lies
  nearest the core clock's mean arrival at every corner at once (the
  constraints' ``at_mean_arrival clk``, written out in each run's
  ``effective.sdc``). After the ECO that register is
  ``u_kstore.kernel_read[181]``, on the sequencer's branch, 9.4 ps later at
  SS than release 1.0's ``u_trig.mark_1[0]``: the new flops and their clock
  buffers moved the arrivals and the mean enough to change the choice.
- No pin on the data path changed, but two of its nets were routed again by
  the ECO's detailed routing, which also moves neighbours of the nets that
  it routes: the net after ``_08776_`` (OR3) went from 0.52 to 0.91 fF of
  wire at SS, and the net after the hold buffer ``hold5349`` from 0.87 to
  1.07 fF.
- ``playing``'s own clock is 8.1 ps later: its branch buffer
  (``clkbuf_3_5_0_sequencer_clk``) drives one of the new flops' leaf
  buffers too (fanout 14 to 15, 16.0 to 19.2 fF), which gives back most of
  the later launch.

Why the ECO's own timing saw only 1 ps of this was not traced: it reads
OpenROAD's extraction, not sign-off's, and its reference register may
differ. The worst clock slew is the new flops' leaf, 48 flops on one
buffer of the cell that drives the neighbouring leaves.
