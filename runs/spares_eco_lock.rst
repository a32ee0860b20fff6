Configuration lock: metal-only ECO on the production layout
===========================================================

Release 1.4's configuration lock goes into the production layout ``wmv_ihp_spares`` as level
``wmv_ihp_spares_eco``, in the metal and via masks alone (specification, section "Metal-only ECO on the IHP
production layout (release 1.4)"). ``make lock-stage`` maps the lock onto spare cells by query on the production
netlist, routes only the nets that change, and splices their wiring into the production layout's database.
``make lock-layout`` then writes the final layout and its GDS with metal fill. Every layout run used four threads,
and the logs and reports named below lie under ``build/wmv_ihp_spares_eco``.

Runs
----

========================  =======  ===================================================================================
Run                       Commit   What it did
========================  =======  ===================================================================================
``lock_stage``            fcf979d  ``make lock-stage`` and ``make lock-layout`` from the production layout's final
                                   database; then ``make check-spares-eco`` and ``make spare-inventory`` on the result
``lock_held_layers``      fcf979d  ``make lock-held-layers`` and ``lock-held-layers-selftest``; then the script again
                                   on the same two GDS files, for the lines below and for the six routed layers
``lock_frozen``           fcf979d  ``signoff run --only frozen`` on the final layout of ``lock_stage``
``lock_endpoints``        fcf979d  ``make lock-endpoints``: the touched endpoints on both layouts, with and without fill
``lock_signoff_try``      b45edba  whole ``signoff run`` in the work tree with the level's configuration, on an earlier
                                   route of the same mapping, before the access vias were restored (below)
``lock_signoff_jog``      961c42f  ``make lock-signoff-level`` in the work tree, on the route with restored vias joined
                                   by Metal2 jogs; stopped after sign-off when its DRC failed (below)
``lock_phys_patch``       961c42f  ``signoff run --only routing,drc,frozen,lvs,antenna`` with a rectangle over the two
                                   landings only (uncommitted splice)
``lock_phys_final``       479dc45  ``signoff run --only routing,drc,frozen`` on the final route
``lock_phys_topology``    98d999d  ``signoff run --only parasitics,routing,drc,lvs,frozen,antenna`` on the final route
``lock_frozen_except``    3186eb0  ``signoff run --only frozen`` on run ``release_1_4_partial``'s final layout, with the
                                   nets of the changed Via1 as the check's exceptions
``release_1_4``           3186eb0  ``make signoff`` on a clean checkout with an empty build folder, then
                                   ``signoff run --release`` on the level and ``make selftests`` in the same checkout
========================  =======  ===================================================================================

Mapping
-------

The generator finds every signal by its function, not by its name. It simulates the cones of the production
netlist over the access registers and finds the active-low write strobe in the CONTROL clock gate's enable cone.
It then simulates each load of the strobe at all 64 word addresses, and every load acts at 0x01 to 0x07 only,
the six locked registers and COMMAND. One gate at the strobe's driver therefore covers all six enables, the
``seed_write`` load of the LFSR and freeze control's threshold, and lets COMMAND through by its decode
(a2 & a1 & a0). The address decodes that the lock needs are taken from nets that the netlist already has, among
those whose released wiring stays off the held layers, so that no new via lands on Via4 or Metal5. From
``logs/eco_map.log``::

    eco_spare_map: write strobe _00073_ (acting at 01 02 03 04 05 06 07), gated at _26616_/B; 15 spares in groups 05 06 15; lock in spare_05_flop; 30 endpoints; 32 nets change

On the first round the router found no access to the output pin of ``spare_15_mux2``, which carried the COMMAND
decode, without a change to Metal1. The stage lists such a spare in ``eco/blocked_spares.txt`` and maps again. In
the second round the COMMAND decode took group 05's mux and the LOCK read moved from group 05's mux to group 06's,
and the route passed. The generator gives the first round's table again when its list of blocked spares is
empty. The committed table, ``runs/spares/wmv_ihp_spares_eco_mapping.csv``, is the one that the stage wrote.

==============================  =========================================================
Function                        Spares
==============================  =========================================================
Lock register                   ``spare_05_flop``
COMMAND decode (mux as an AND)  ``spare_05_mux2``
Write refused under the lock    ``spare_05_o21ai``, ``spare_06_inv``
LOCK decode                     ``spare_15_nand2``, ``spare_15_a21oi``, ``spare_15_nor2``
Lock set                        ``spare_05_nand2``, ``spare_06_nand2``, ``spare_05_nor2``
Lock hold and clk reset         ``spare_05_a21oi``, ``spare_05_inv``
LOCK read, bit 0                ``spare_06_mux2``
ID revision 2, bits 4 and 5     ``spare_15_xor2``, ``spare_05_xor2``
==============================  =========================================================

The gates are the kit's drive-2 cells, apart from the OAI21 and the XOR2, which the spares hold in drive 1 only,
and the flop is ``sg13g2_sdfrbp_1``. That is 14 gates and a flop against the plan's 20 to 25 gates, because the six
enables share one gate and the decodes reuse released nets.

Route and splice
----------------

The router moves the wires of nets that it is not asked to route, neighbours and clock trunks included. The stage
therefore copies every other routed net shape for shape into special wiring in a scratch session, which the router
keeps as it is, routes the changed nets on Metal2 to Metal4, and writes only their wiring back. From
``logs/eco_metal.log``::

    ECO: 32 nets to route
    ECO: 41892 nets held as special wiring
    ECO: router violations 0

The 32 nets, from ``eco/changed_nets.txt`` of the stage (the same list in runs ``release_1_4_partial`` and
``release_1_4``): the 15 new nets ``eco_lock_command``, ``eco_lock_middle_n``, ``eco_lock_n``, ``eco_lock_next``,
``eco_lock_next_n``, ``eco_lock_outer_n``, ``eco_lock_read0``, ``eco_lock_read4``, ``eco_lock_read5``,
``eco_lock_select``, ``eco_lock_set``, ``eco_lock_set_n``, ``eco_lock_strobe_n``, ``eco_lock_write`` and
``eco_lock_write_n``; the lock's output ``u_register_file.lock`` (the spare flop's renamed Q net); the tie nets of
the three groups used, ``spare_05_low``, ``spare_06_low`` and ``spare_15_low``; the register port's
``access_write``, ``access_address[2]``, ``access_address[3]`` and ``access_data[0]``; the reset
``u_clk_reset_sync.stage_second``; and ``_00050_``, ``_00069_``, ``_00070_``, ``_00094_``, ``_00276_``,
``_00354_``, ``_00380_`` and ``net2091``, existing address-decode and read-data nets of the register file that
now reach a spare's input (mapping table above). Sign-off's ``nets_rerouted`` counts 33 (below).

The route added 3,956 um of wire (Metal2 797 um, Metal3 2,122 um, Metal4 1,036 um) and no wire on Metal1 or
Metal5. The antenna check found no violation, in the scratch session and again on the spliced database, so no
spare diode was used.

Metal1 is held, but every access via carries its own Metal1 pad, and on the first route some of the router's
Via1 left their released places at pins that already had one. Sign-off's frozen check on that route
(``lock_signoff_try``) listed 24 Metal1 changes. The splice now puts a Via1 at a pin that had one back at its
released place and kind, and gives a pin that had none a via whose pad lies inside the pin. Of the 158 Via1 on the
changed nets, 122 stayed where they were, 19 went back to their released place and kind, and 17 are new, each
inside its pin.

A restored via sits up to 0.42 um off the router's, so its Metal2 landing has to be joined to the router's wire.
The first join, two short Metal2 wires between the landings, left notches beside the wire: the router's checker
found 15 Metal2 spacing and 1 minimum-width violations, and the kit's deck 7 of M2.b and 1 of M2.a (run
``lock_signoff_jog``). A single Metal2 rectangle over both landings left 9 spacing violations, between it and the
Via2 at the end of the router's first segment (run ``lock_phys_patch``). The splice then drew one rectangle over
both landings, that segment and its Via2, and the router's checker and the kit's deck passed (run
``lock_phys_final``). The first clean-checkout run (``release_1_4_partial``, stopped) then failed sign-off's
parasitics check on ``u_register_port.access_data[0]``: a rectangle joins the landings in the layout but not in
the wire's topology, which the extraction follows, so the restored via was an island there. The splice now also
draws two wires inside the rectangle from the restored via to the router's, which change no shape, and the checks
pass (run ``lock_phys_topology``)::

    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  routing      6 of 6 items passed, 268 s
    PASS  lvs          8 of 8 items passed, 629 s
    PASS  drc          3 of 3 items passed, 917 s

Masks
-----

``make lock-held-layers`` compares each held layer of the ECO's GDS with the production layout's, every datatype
merged over the hierarchy, metal fill included::

    PASS Metal1: mask unchanged (256914 polygons)
    PASS Via4: mask unchanged (58710 polygons)
    PASS Metal5: mask unchanged (35548 polygons)
    PASS TopVia1: mask unchanged (10212 polygons)
    PASS TopMetal1: mask unchanged (5647 polygons)
    PASS TopVia2: mask unchanged (999 polygons)
    PASS TopMetal2: mask unchanged (3755 polygons)
    held layers: 7 of 7 unchanged

Its self-test gives it Metal2 as a held layer, and it fails there as it should::

    FAIL Metal2: 305 differing polygons, 811.8111 um2, within (698.32,28.755;928.905,308.845)

The same script, given the six routed layers, finds each of them changed.

====================  ===================  =====================
Layer                 After the change     Seen by
====================  ===================  =====================
Metal1                unchanged            held-layer check
Via1                  19 polygons differ   comparison
Metal2                305 polygons differ  comparison, self-test
Via2                  179 polygons differ  comparison
Metal3                161 polygons differ  comparison
Via3                  95 polygons differ   comparison
Metal4                177 polygons differ  comparison
Via4, Metal5          unchanged            held-layer check
TopVia1 to TopMetal2  unchanged            held-layer check
====================  ===================  =====================

Every difference lies between x = 698 and 929 um and y = 5 and 325 um. The counts on Metal2 to Metal4 include the
fill drawn again around the new wires.

Sign-off's frozen check on the final layout (``lock_frozen``) passes the base layers, ports, pins, pin order,
outline and clock tree, and every held layer but Metal1. Its figures are 0 cells added, removed, resized and
moved, and 33 nets rerouted. It fails Metal1 on 18 new Via1, though the mask is unchanged::

    fail layer/Metal1: 18 changes: _00354_ (Via1_YY new at 722.995 188.16), eco_lock_command (Via1_YY new at 782.5 84), eco_lock_middle_n (Via1_YY new at 762.72 217.14), eco_lock_n (Via1_XY new at 769.92 81.9), eco_lock_next (Via1_YY new at 767.99 84) and 13 more

The check holds each via with both layers that it joins, and a spare's open output can be reached only through a
new Via1. The item first stood in the pending list as a tool item. Run ``lock_frozen_except`` (the list of commit 3186eb0,
``signoff run --only frozen`` on run ``release_1_4_partial``'s final layout) lists the nets under the check's
exceptions instead: with the 17 nets of the new Via1 alone it failed on one more change, ``spare_05_low (Via1_XY
gone from 770.88 85.36)``, the via of a spare input that left its tie; with that tie net added it passed 14 items
of 14, the check's own ``listed`` item among them (no entry that matches nothing)::

    PASS  frozen       14 of 14 items passed, 71 s
            note: layer/Metal1: frozen.except allows 18 changes

Every listed net's Via1 lies inside a cell's Metal1 pin, and the held-mask comparison finds Metal1 unchanged. No
cell is listed. The pending row is gone.

Touched endpoints
-----------------

Before mapping, each touched endpoint was budgeted at the cost of the spares planned in its path (specification,
section "Cost of using a spare"). The write gate puts an ``o21ai_1`` (0.54 ns) and an ``inv_2`` (0.41 ns) before
every write-enable endpoint, 0.95 ns in all. Each read bit takes one spare, ``mux2_2`` (0.41 ns) for bit 0 and
``xor2_1`` (0.54 ns) for bits 4 and 5, or 0.8 to 1 ns from the next group. The lock register's ``D`` is a new path.

The table gives slow-corner setup and fast-corner hold in ns in the functional mode, each with the metal fill of
its own layout's GDS (``lock_endpoints``). Margin is the slack before less the budget, and hold is after the
change. Register names drop their cell suffix.

====================================================  ========  =========  =========  =========  =========  =========
Endpoint                                              Budget    Before     Margin     After      Change     Hold
====================================================  ========  =========  =========  =========  =========  =========
``u_freeze_control.freeze_state/D``                   0.95      0.256      -0.694     0.257      +0.001     0.276
``u_register_file.read_data[4]/D``                    0.54      1.380      +0.840     0.294      -1.086     0.461
``u_register_file.read_data[5]/D``                    0.54      1.608      +1.068     0.471      -1.138     0.502
``u_sampler.state[13]/D``                             0.95      0.929      -0.021     0.608      -0.321     0.331
``u_sampler.state[0]/D``                              0.95      0.947      -0.003     0.626      -0.322     0.273
``u_sampler.state[4]/D``                              0.95      0.965      +0.015     0.653      -0.312     0.302
``u_sampler.state[3]/D``                              0.95      0.970      +0.020     0.655      -0.314     0.280
``u_sampler.state[10]/D``                             0.95      0.989      +0.039     0.667      -0.321     0.292
``u_sampler.state[1]/D``                              0.95      0.992      +0.042     0.670      -0.321     0.320
``u_sampler.state[14]/D``                             0.95      0.983      +0.033     0.673      -0.310     0.331
``u_sampler.state[5]/D``                              0.95      0.996      +0.046     0.674      -0.321     0.285
``u_sampler.state[8]/D``                              0.95      1.003      +0.053     0.682      -0.321     0.288
``u_sampler.state[12]/D``                             0.95      1.016      +0.066     0.695      -0.321     0.302
``u_sampler.state[7]/D``                              0.95      0.925      -0.025     0.743      -0.182     0.333
``u_register_file.read_data[0]/D``                    0.41      1.569      +1.159     0.764      -0.805     0.344
``u_sampler.state[9]/D``                              0.95      1.094      +0.144     0.773      -0.321     0.299
``u_freeze_control.u_log_gate/GATE``                  0.95      1.113      +0.163     0.786      -0.327     0.427
``u_sampler.state[15]/D``                             0.95      1.160      +0.210     0.839      -0.321     0.355
``u_freeze_control.u_threshold_gate/GATE``            0.95      1.189      +0.239     0.873      -0.316     0.762
``u_sampler.state[2]/D``                              0.95      1.220      +0.270     0.899      -0.321     0.320
``u_sampler.state[6]/D``                              0.95      1.031      +0.081     0.903      -0.128     0.239
``u_register_file.u_limit_gate/GATE``                 0.95      1.231      +0.281     0.915      -0.316     0.750
``u_freeze_control.log_full/D``                       0.95      1.272      +0.322     0.946      -0.326     0.314
``u_sampler.state[11]/D``                             0.95      1.169      +0.219     1.013      -0.156     0.298
``u_register_file.u_seed_gate/GATE``                  0.95      1.393      +0.443     1.265      -0.127     0.748
``u_register_file.u_area_max_gate/GATE``              0.95      1.870      +0.920     1.551      -0.319     0.635
``u_register_file.u_tolerance_gate/GATE``             0.95      1.971      +1.021     1.653      -0.319     0.632
``u_register_file.u_area_min_gate/GATE``              0.95      1.987      +1.037     1.668      -0.318     0.611
``u_register_file.u_control_gate/GATE``               0.95      2.195      +1.245     1.875      -0.321     0.533
``spare_05_flop/D``                                   new                             2.402                 0.290
====================================================  ========  =========  =========  =========  =========  =========

The budget flagged four endpoints: ``freeze_state`` at -0.694 ns and three LFSR bits just below zero. None came
out below 0.257 ns. The budget takes the whole cost off an endpoint's worst slack, while only its paths through the
write bit carry the new gates, and the write-enable endpoints lost 0.13 to 0.33 ns. ``freeze_state`` gained 1 ps,
as its worst path does not pass the gate. The read bits lost more than budgeted. Their drivers sit 80 to 170 um
north of their registers, each spare lies 90 to 250 um from both, and bit 0 took group 06's mux because group 05's
carries the COMMAND decode. ``read_data[4]`` now sets the register file's worst slack at 0.294 ns. Without the fill
the worst touched endpoint reads 0.326 ns before and after (``freeze_state``).

The flow's own timing of the whole spliced database, without the fill (``reports/eco_slack.rpt``)::

    corner check         wns        tns
    slow   setup      0.1828     0.0000
    slow   hold       0.2467     0.0000
    fast   setup      1.9305     0.0000
    fast   hold       0.0901     0.0000

The slow-corner setup figure equals the production layout's 0.183 ns, whose worst path is ``scan_en`` into the
``cfg_clk`` registers, which only the flow's mode times.

Sign-off
--------

The whole sign-off (``lock_signoff_try``) ran on the earlier route and passed 28 checks. It failed ``frozen``
(Metal1, above), ``rebuilt`` (the views were not yet committed) and ``record`` (no figures recorded). Sign-off
read +0.272 ns of setup at the slow corner and +0.086 ns of hold at the fast corner, the production layout's
figures to the last digit, 74.09 mW on the workload and 31,378 synthesized cells. Equivalence of the ECO's netlist
with the synthesized 1.4 RTL, LVS, DRC with the density rules, the antenna check, the bench on the netlists and
the mutants all passed. These figures belong to the earlier route.

On a clean checkout (run ``release_1_4_partial``) ``make signoff-spares`` built the production layout from the
RTL at commit 8c4dfd8, byte for byte release 1.3's final DEF and netlist, with SIGNOFF PASS and every script. Its
first ``make lock-signoff-level`` stopped on the parasitics fault above. After the fix, ``make
lock-signoff-level`` at commit 6697407 in the same checkout ended in SIGNOFF OPEN: 29 checks passed, ``frozen``
open on the Metal1 tool item, and ``record`` wrote the level's figures. Setup +0.272 ns and hold +0.086 ns as
before; shift-mode setup +0.448 ns (the LOCK read path, 0.781 ns on the production layout); ports within 198 ps
(func) and 499 ps (shift) of their mean; clock slew 72.0 ps; drop 0.46%; 74.09 mW; 0 cells added, removed,
resized or moved and 33 nets rerouted. The bench on the final netlist (sign-off's gatesim) measured the latencies
again, 10 and 8 cycles. Every script passed::

    === lock-equivalence passed in 64 s
    === lock-check-place passed in 14 s
    SCAN FLUSH PASS wmv_ihp_spares_eco: 8 chains in 2.1 s
    RESET X PASS wmv_ihp_spares_eco placed in 0.2 s
    fill timing: every slack with fill at or above 0.006 ns
    PASS drop-in wmv_ihp_spares_eco against wmv_ihp_spares: 1004 pins, 75 constraints
    held layers: 7 of 7 unchanged
    PASS eco spare_mapping: 15 used spares connected on every pin as in wmv_ihp_spares_eco_mapping.csv, 687 free

Release run (``release_1_4``): ``make signoff`` on a clean checkout of commit 3186eb0 with an empty build folder
(222 minutes) built all seven configurations from the RTL. All seven ended in SIGNOFF PASS, the new level with 30
checks, ``frozen`` among them with the except list of that commit (18 changes allowed, none listed in vain), and
the make ended with status 0, so every script of every level passed, the lock's scripts above among them with the
same lines and figures. ``--record`` wrote the level's figures unchanged, and ``signoff run --release`` then passed
on the level in the same checkout (31 checks, ``record`` 18 of 18 items; 9 minutes). ``make selftests`` (the rule
of commit fb0dc17, read into that checkout's make) ran after it there: 17 self-tests of 17 passed in 19 minutes,
among them the spare check on the new level with its six spoilt mapping tables and the held-mask check on
Metal2.

The excerpt is in ``runs/signoff_wmv_ihp_spares_eco.txt``, the figures in ``runs/signoff.csv``.

Checks on the spares and the function
-------------------------------------

* ``make check-spares-eco`` passes its eight checks on the ECO's layout. Its mapping check reads::

      PASS eco spare_mapping: 15 used spares connected on every pin as in wmv_ihp_spares_eco_mapping.csv, 687 free (used/free by kind: flop 1/49, buf 0/50, tiehi 0/50, tielo 0/50, nand2 3/47, nor2 2/48, inv 2/48, a21oi 2/48, a22oi 0/50, o21ai 1/49, mux2 2/48, xor2 2/48, xnor2 0/50, diode 0/50, cfgflop 0/2)

* ``make spare-inventory LEVEL=wmv_ihp_spares_eco`` writes ``runs/spares/wmv_ihp_spares_eco.csv`` with each spare
  used or free. Its slack listing counts the metal fill and names 7 of the 13 units below 0.45 ns, the register
  file now among them.
* The bench and model checks of the 1.4 copy (``signoff run --only lock,design,bench,coverage,mutants`` at commit
  7e91619) passed: the bench 16 of 16 with the lock run, lines 99.747% and branches 99.167% covered, mutants 29
  of 30 with the known survivor 9 (the FREEZE_LIMIT clock gate's clock inverted), and latencies of 10 and 8
  cycles on the 1.4 RTL.

Failed or unchecked
-------------------

* Sign-off's frozen check holds Via1 with Metal1; the 18 Via1 changes pass only through the except list of their
  nets, and Metal1's being unchanged rests on the project's held-mask comparison of the GDS files.
* The router's access to every free spare's output was not probed; the stage meets a blocked one only when the
  mapping picks it.
* The self-tests are not part of ``make signoff``, and CI runs only the model's and the placement gate's; ``make
  selftests`` ran them once after the release run.
* Sign-off counts 33 rerouted nets where the stage routed 32: the 33rd is ``scan_spare_05_flop``, the spare flop's
  scan net, which the change renames ``u_register_file.lock`` (the lock's output, one of the 32); its old name no
  longer exists in the ECO's DEF, and its wiring there is the renamed net's.
* Floating fill is not modelled, so the figures with fill are grounded bounds.
