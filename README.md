# bir_slice: back-invalidate routing and hazard slice

`bir_slice` is one of the four back-invalidate routing and hazard slices of a
CXL 3 memory-pooling switch (8 host ports, 8 pooled Type 3 device ports,
x16 at 64 GT/s). For the quarter of the cache lines that it owns, it orders
BISnp from the devices against the hosts' in-flight M2S requests, routes each
BISnp to the host that owns its logical device and each BIRsp back to its
device, over 16 credit-based 80-bit header links, 8 hazard banks of two
256 x 64 SRAM ways each, and an AHB-Lite register slave on an asynchronous
fabric clock. It is built flat in ASAP7 at 1.0 GHz in two revisions, `base`
and `blk` (block back-invalidates), which share one outline and pin placement.

![Routed base revision of the current RTL, run R27 (detailed route without markers, before its ECOs)](runs/img/r27_base_route_detail.jpg)

![Routed blk revision of the frozen RTL, run R16 (detailed route without markers)](runs/img/r16_blk_route_detail.jpg)

## Targets and results

The table gives each target of the specification against the latest
measurement. Status is plain: **met**, **missed**, or **not run**. R27 is
the first run of the current RTL; every run before it is of the frozen RTL
(RTL freeze, below).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock at SS, placed | 1.0 ns (WNS >= -50 ps at placement) | base WNS +4.0 ps, blk +3.2 ps, TNS 0 | R27 (RTL d716048, flow 5d9f5e5) | met |
| Core clock at SS, after the clock tree | 1.0 ns | base setup WNS +11.4 ps (TNS 0) on placement estimates, hold -78.1 ps at FF before its repair at the global route; blk -12.2 ps (TNS -12.2 ps) | R27 | met on base; blk repaired at the global route |
| Clock skew after the tree, core clock | port registers within sign-off's rule (5% of the period, 50 ps) | base on estimates: registers 364.1 to 546.0 ps at SS (181.9 ps), port registers -26.5 to +47.6 ps from the mean; the balancing still leaves more branches beyond its tolerance after each pass (19, 51, 110, 162) | R17 | met on estimates; judged on routed wires below |
| Core clock at SS, global route | 1.0 ns | base setup WNS +10.9 ps (TNS 0), hold at FF +11.2 ps with 8,868 hold buffers (1,459 hold endpoints before repair); blk +10.1 ps (TNS 0), hold +4.2 ps with 8,093 hold buffers (1,691 endpoints). Neither needed a split round, and both end with no pin over 272 ps. blk's setup was -58.4 ps after its hold repair and +3.3 ps after the setup repair that follows it | R27 (RTL d716048, flow 5d9f5e5) | met |
| Clock skew on routed wires, core clock | port registers within sign-off's rule (5% of the period, 50 ps); 40 ps on the global route | current RTL: base routed and extracted (sign-off, R27 without ECOs) within 30.9 ps of the mean at SS (0 of 2,539 over), 23.9 at TT, 22.2 at FF; on the global route base -24.1 to +41.5 ps and blk -50.4 to +27.7 ps at SS (-28.8/+19.9 at FF), over the 40 ps aim and 0.4 ps over sign-off's rule (R27). Frozen RTL: base 33.3 ps (R23, sign-off) | R27, R23 | met on base; blk missed at the global route, not yet routed |
| SRAM clock on its bank's branch, early | lead on the bank's registers | every SRAM ahead of its bank on the global route: base by 1.9 to 51.2 ps, blk by 21.8 to 41.7 ps | R27 (`route_global_clocks.rpt`) | met at the global route |
| Lookups per cycle, workload | >= 4.0 | 4.203 on base and 4.200 on blk (RTL); 4.22 on the final netlist of R17, before the RTL change | `make bench`, 601af60 | met (RTL) |
| Go or hold answer latency | <= 8 cycles | 8 | `make bench`, 601af60 | met (RTL) |
| Testbench runs on RTL | all pass | 12 of 12 on base and on blk, 13.3 s and 18.1 s together | `make bench`, 601af60 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | base: 27 of 30 and 19 of 20; blk: 25 of 30 and 19 of 20. The survivor that takes blk under the bar bypasses the fabric reset stage, which no reset within the Interface's minimum low time can tell apart (Verification document, mutants) | `signoff run --only mutants`, RTL d716048, bench 601af60 | met on base; missed on blk |
| Coverage | listed misses | 99.9% of lines, 98.7% of branches | full sign-off run on R17 | met (5 points listed in the verification document) |
| Cells, base | about 48,000 | 94,316 synthesized (`synth_summary.json`) | R27, RTL d716048 | missed (sizing kept at 8 banks, see specification section 4) |
| Cells, blk | about 52,000 | 101,808 synthesized (`synth_summary.json`) | R27, RTL d716048 | missed (as base) |
| Clock trees, blk | as base | final database of R16: registers 366.4 to 664.0 ps at SS (297.6 ps), port registers up to 152.0 ps from the mean, bank 2's SRAMs 66 and 69 ps after their bank (`make check_clocks`) | R16 | missed |
| SRAM macros | 16 | 16 | P05 | met |
| Utilization, base | 44% | 43.7% at the floorplan, 52.8% on the final database (repeaters, repair and hold buffers) | R17 (`make check_floorplan`) | met at the floorplan |
| Utilization, blk | about 48% | 46.6% at the floorplan, 51.3% placed | C09 (`make check_floorplan`) | met |
| Outline | 44% utilization at 1.5:1 on the base netlist of the frozen RTL | die 251.856 x 168.750 um (42,500.7 um2) from 12,887.4 um2 of standard cells in 94,048 cells (`make outline`); R08 and before were built on 250.722 x 167.940 um | synthesis of commit 5cb9c17's RTL with the flow of 7962c64 | set; P07 and P08 are placed on it |
| SLVT share | <= 28% of cells | base: 15.4% of the 278,405 cells of R20's final database (fill included); blk: 19.1% of placed cells (C09) | `make check_floorplan`, R17 and C09 | met |
| Keep-out, pin sides, macro orientation, chains, layers | floorplan targets; the keep-out free of the block's metal on M1 to M7 | all pass on R17's final database: no shape of the 107,868 routed nets in the keep-out or its halo, 2,824 pins on their sides, 16 chains (longest 1,131), placed utilization 52.8%; rails: at most 10.8 um between via stacks (`make check_rails`) | `make check_floorplan`, `make check_rails`, R17 final database | met |
| Routing overflow at global route | 0 | base 0 and blk 0 on every incremental route of the stage; no clock net over three times its HPWL on either (blk had 12 in R26) | R27 | met |
| Scan shift through every chain | all chains at their length | 16 of 16 chains on the final netlist of R17's base (1,331 shift cycles, 267 s) | `make scan_shift`, R17 base | met |
| No unknown control output after reset | none | none on the final netlist of R17's base | `make reset_sim`, R17 base | met |
| SRAM power | at least 3 mW each with the limits' top-up | 2.83 to 2.85 mW each from Liberty on the workload (power/instances.tsv), 3.03 to 3.05 mW with the 0.2 mW top-up | sign-off power, full run on R08, c2f4262 | met |
| Static IR drop | <= 3% per rail | base on the current RTL: VSS 2.61% (18.3 mV) and VDD 1.76% (12.3 mV), both at `sram_clock_buffer_3`, on the grid with channel straps (R27, before its ECOs); frozen RTL: base VSS 2.31% (R23), blk (R16, grid before the straps) VSS 3.69% | full sign-off runs on R27 (base), R23, R16 (blk) | met on base; blk not yet routed on the new grid |
| Detailed routing, ECO, GDS | no DRC marker | current RTL: base's route of R27's global route has no marker after 8 passes (2 h 5 min at 12 threads, 41.2 GB); its slew ECO decides 200 buffers (83 pins over 312 ps), and its full route and the Vt-swap ECO have not run; blk is not routed. Frozen RTL: base R23 (R17's route, the slew ECO's full route, the Vt-swap ECO; sign-off's routing, drc and lvs pass) and blk R16 (no marker after 9 passes, 3 h 32 min, 43.6 GB) | R27, R23, R16 | met on base's route of the current RTL before its ECOs; blk not routed |
| Core clock at SS and hold at FF, routed and extracted | 1.0 ns, no negative slack in any mode or corner | current RTL, base routed without its ECOs: setup -46.1 ps (TNS -948.1 ps) and hold +0.8 ps in the flow's extraction, against +10.9 ps at the global route; sign-off figures in `runs/r27_mended_rtl.rst`. Frozen RTL: base +5.7 ps at SS, hold +2.4 ps at FF (R23, signed off); blk (R16, flow before R17): setup -94.0 ps, hold -114.0 ps | R27 (base), R23, R16 | missed on the current RTL (base's ECOs not run, blk not routed) |
| Slew and capacitance, routed | Liberty's and the SDC's limits | current RTL, base routed without its ECOs: 12 pins over the 320 ps limit at SS in the flow's view (worst 338.9 ps, a scan input of bank 1), although the global route ended with none over 272 ps; the slew ECO finds 83 pins over 312 ps and 465 over 285 ps on the flow's extraction. Frozen RTL: base met in both modes at every corner after the slew ECO (R23, worst 313.9 ps at SS; clock slew at TT 59.98 ps against 60); blk (R16) 434 pins at SS | R27 (base), R23, R16 | missed on the current RTL before the slew ECO |
| Final netlist against the RTL (sign-off rtl) | every output, register and SRAM input equal | every item passes on the final netlist of R17; equiv, structure and gatesim pass too | full sign-off run on R17 | met |
| Outline and pins of both revisions | identical | `make compare_revisions` on the final databases of R17 (base) and R16 (blk): REVISIONS MATCH (2,826 pins with 2,985 shapes, 16 macros, one blockage and seven obstructions each, 0 differences); its failing case (one pin moved by a track) fails as it must | R17, CI | met |
| Sign-off (`signoff run`) | SIGNOFF PASS on both revisions | current RTL: base, full run on R27's detailed route without its ECOs (`-j 12`, 2,727 s): **SIGNOFF FAIL**, 25 checks passed, failed slack (setup -46.1 ps at SS), clocks (clock slew at TT 74.7 ps at 15 pins, 60 ps rule) and electrical (8 pins over 320 ps at SS); rtl, equiv, crossings, bench, gatesim, mutants, coverage, drc, lvs, routing, ir (VSS 2.61%) and hold pass. blk not run. Frozen RTL: base **SIGNOFF PASS** on R23 (2,408 s); blk **SIGNOFF FAIL** on R16. `runs/signoff.csv` holds R27's base figures and R16's blk figures | full sign-off runs on R27 (base), R23 (base, frozen RTL), R16 (blk) | neither revision signed off on the current RTL |

Neither revision is **signed off** on the current RTL. Base was signed off
(SIGNOFF PASS, R23) on the frozen RTL, before the two mends of commits
aeae7b3 and d716048. blk is **not signed off**.
`signoff/pending` lists every open item with its reason.

## What is closed and what is open

Closed:

- Specification (`doc/`): interface, microarchitecture, registers, floorplan
  (with the clock trees), model, verification, netlist checks, design review
  of both review rounds.
- Murphi models of the message protocol and the bank pipeline (`make model`,
  25 configurations, about 15 minutes, outside CI).
- SAT proof that the line hash is one to one at 7 to 10 banks
  (`make prove-hash`), with a broken hash kept as a failing case.
- RTL of both revisions: 16 links, 8 banks, 16 SRAMs, crossbars, egress,
  registers, and in `blk` the split and merge of Blk forms.
- Self-checking testbench and reference model: 12 runs, all passing on both
  revisions; mutants and coverage at their bars.
- Flow through detailed placement (placed timing met) and clock trees with
  the project's branch balancing and SRAM clock buffers.
- The first full pass of base: scan, clock trees, global and detailed
  routing, fill, GDS and one full sign-off run in both modes at SS, TT and
  FF (R08: SIGNOFF OPEN, every miss in `signoff/pending`).
- The project's checks, each with a failing case: floorplan
  (`make check_floorplan`), clock trees (`make check_clocks`), scan shift
  (`make scan_shift`) and reset (`make reset_sim`).

Also closed since the first full pass:

- Sign-off's rtl check on a netlist of the frozen RTL (L01), with the
  synthesis that keeps one register per array word and bit.
- The monitor's keep-out is free of the block's metal (obstructions on M1
  to M7 with a 0.5 um halo), and `make check_floorplan` finds any cell, pin,
  strap or routed wire inside it, with a failing case.
- The power grid with a two-row SRAM halo and M5 straps every 10.8 um
  (pitch derived from R08's VDD drop); `make check_rails` passes on both
  revisions' grids.
- Hand-off views (`make views`), the integration notes on the frozen
  outline, the revision note (Revisions document) and the comparison of the
  two revisions' layouts (`make compare_revisions`, in CI with its failing
  case).
- The detailed route of base on the new grid ends with no marker (R15:
  8 passes, 2 h 44 min at 12 threads, 42.9 GB), and sign-off's routing,
  drc and lvs pass on it, as do rtl, equiv, structure and gatesim on its
  final netlist.
- The global route converges without overflow in 5 to 8 minutes (R14,
  R15), and setup is met at the global route (+9.9 ps, R15).

- blk is routed to the end as well (R16: no marker after 9 passes, 3 h
  32 min, 43.6 GB), its final database passes the floorplan, rail, scan
  shift and reset checks, its views are written, and its outline, pins,
  macros and keep-out match base's exactly (`make compare_revisions` on
  both final databases).
- The project's checks pass on R20's final base database and netlist: `check_floorplan`, `check_clocks`, `check_rails`, `scan_shift` and `reset_sim`.
  Base's hand-off views are written from R20's final database.

- Base's clock trees hold on routed wires (R17): register leaves with
  repeaters, trunks without a spacing rule, and the port-register trim on
  the global route, with every round routed in full. Sign-off's clocks
  check passes every item, hold is met in both modes at every corner, and
  the static drop is within 3% on both rails with the channel straps. The
  detailed route ends with no marker in 1 h 47 min.
- blk's mutant check passes with the Blk bench cases (26 of 30, 19 of 20).

- Base's data slew is within the limit in both modes at every corner
  (R23): the slew ECO buffers every net of 16 loads or more over 220 ps
  and every other net over 285 ps, from the drift that R22's full route
  showed, and routes the block again; `make test_eco_split` is its
  failing case, seen to fail.
- Base meets setup and hold in both modes at every corner after sign-off's
  extraction (R20): R17's route with the Vt-swap ECO, 528 cells swapped to
  SLVT and no wire changed. Hold is repaired on the global route's
  parasitics from now on (blk's stage ends with hold met, probe R18p).

Open, in the order they will be worked:

1. Neither revision is signed off on the current RTL (commits aeae7b3 and
   d716048). Base's signed-off database, R23, is of the frozen RTL.
2. base on the current RTL (R27): routed with no marker, but the routed
   wires cost 57 ps of setup against the global route's estimate (-46.1 ps
   after the route, +10.9 ps before), and 83 pins are over 312 ps, so the
   slew ECO (200 buffers), its full detailed route (about two hours at
   41 GB) and the Vt-swap ECO are still to run before its sign-off.
3. blk on the current RTL (R27): built to its global route (setup
   +10.1 ps, hold +4.2 ps, no overflow, no clock detour), with its port
   registers 50.4 ps under the mean at SS, over the trim's 40 ps aim. Its
   detailed route, ECOs and sign-off have not run. Its mutant check misses
   its bar by one survivor that no legal reset can catch (25 of 30,
   `signoff/pending`).
4. The global route's estimates are optimistic for the detailed route:
   on base the long nets' slew comes out about 1.3 times higher and setup
   57 ps lower after it (R26, R27). The margin is not yet calibrated to
   the extraction, so every route still needs the slew ECO's second full
   route.
5. Hold buffers: 8,868 on base and 8,093 on blk (R27): the misses before
   repair are local skew of up to about 100 ps at FF, so each endpoint
   takes a chain.
6. Size: 94,316 synthesized cells against the plan's 48,000 (the receive
   links and banks are about twice their plan, Microarchitecture document).
7. `make signoff` has not run end to end, and no release is tagged. One
   revision takes about 1 h 20 min to its global route, two detailed
   routes of about two hours at 41 GB each (the route and the slew ECO's
   route, one at a time for memory) and a sign-off run of about 40 min, so
   both revisions take more than eight hours on one machine.

## RTL freeze

The RTL was frozen at commit 5cb9c17 and changed since in two commits,
each for a defect that a bench case now shows on the frozen RTL:

- aeae7b3: a device link reserved a BISnp credit for a younger BISnp of a
  set while the older one of its set waited for it, and the link stopped.
  Only a slot that waits for no older lookup of its set now asks for a
  credit.
- aeae7b3 and d716048: an AHB transfer at the first or second edge after
  `ahb_hresetn` rises was answered OKAY and dropped. The slave's registers
  now leave reset on the pin, which the fabric releases synchronously, and
  `ahb_hresetn` is timed as an `ahb_hclk` input.

Every layout figure before R27 is of the frozen RTL, including base's
signed-off database (R23). From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit. Coverage runs
in CI (`make ci`).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
SymbiYosys or Yosys `sat`, Icarus Verilog 13 and KLayout for the netlist checks and the GDS, and, outside CI, `rumur` (Debian package) for
the models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` |
| `make ci` | for both revisions: sign-off lock, design, bench, mutants and coverage, flow through global placement and early sign-off on the placed database; then floorplan, rail and single-pin checks and the failing cases of each and of the revision comparison; hash proofs. The steps run side by side, each into `build/ci/STEP.log`, and the log of a failed step is printed at the end |
| `make bench` | every testbench run on both revisions |
| `make place VARIANT=base` | synthesis through detailed placement into `build/flow/base` |
| `make cts` (clock trees with leaf repeaters, balancing, scan order, repair), `make scan_hold`, `make route_global` (clock nets on M4 to M7, port-register trim with a full route each round and its unloaded buffers dropped, repair including hold, then the design again, slew to 15% under the limit, and up to two rounds that split each net with a pin still over that margin by one buffer; the stage fails on a net with a single pin), `make route_detail`, `make finish`, `make gds` | the later stages, each from the checkpoint of the one before |
| `make views VARIANT=...` | hand-off views of one revision: GDS, LEF abstract with the keep-out left open, Liberty and SPEF at SS, TT and FF (each corner in a session of its own), netlist, SDC of each mode (Integration Notes); built from R23's base in 10 min 45 s (its ECO stages run by hand from R17's route) |
| `make compare_revisions` | compares the final databases of base and blk (die, core, every pin's layer and shape, macros, keep-out) and fails on any difference; `make test_compare_revisions` runs its failing case (one pin moved by a track) |
| `make image` | picture of the routed block (`reports/final.png`) |
| `make eco_split`, `make eco_vt`, `make eco_repair`, `make eco` | the ECO stages on the routed database, in this order after `make route_detail`: `flow/eco_split.tcl` acts only on a route with a pin over 312 ps (2.5% under the limit; otherwise `eco_split_apply.tcl` writes the route unchanged and routes nothing); it then finds the nets whose worst load slew on the extraction is over 220 ps with 16 loads or more, or over 285 ps with fewer (the drift of R22's full route), and decides one buffer for each, and `flow/eco_split_apply.tcl` inserts them, legalizes them with every other cell locked and routes the block again from its guides (`5_5_eco_split.odb`; `ECO_SPLIT_ROUTE=incremental` routes only the changed nets, which left router markers in R21); `flow/eco_vt.tcl` then swaps slew drivers and setup-path cells to their SLVT variant, which leaves every wire valid, and writes the swaps, which `flow/eco_vt_apply.tcl` makes on the router's database (`5_4_eco_vt.odb`, the default input of `make finish`). `flow/eco.tcl` and `flow/eco_route.tcl` (resizer repairs on the extraction, then a full route, `5_3_eco.odb`) are optional: `ECO_SPLIT_INPUT=5_3_eco.odb` starts the slew ECO from them. `make test_eco_vt` and `make test_eco_split` are the failing cases of the two stages' own checks (a swap to a larger cell, an edit whose load pin is on another net) |
| `python3 scripts/structure_allow.py > signoff/structure_allow.toml` | regenerates the structure check's list of header and AHB bits that the interface leaves constant or unread |
| `make route_detail ROUTE_END_ITER=1` | the detailed route, stopped after the router's second pass (default: 64 passes) |
| `make check_lone_pins` | fails on any signal net with a single pin (a driver without a load stops the detailed router with DRT-0222) on the global route's database or on `CHECK_ODB`; the global-route stage makes the same test before it writes; `make test_check_lone_pins` runs its failing case (every load of one cell output disconnected) |
| `make check_floorplan`, `make check_clocks`, `make check_rails`, `make scan_shift`, `make reset_sim` | the project's checks of the floorplan (utilization, keep-out free of cells, pins, straps and routed wires, pin sides, macros, chains, layers, SLVT share; `CHECK_ODB` names another database), the clock trees, the power grid's rail via stacks and the final netlist; `make test_check_floorplan`, `test_check_clocks`, `test_check_rails`, `test_scan_shift`, `test_reset_sim` run their failing cases |
| `python3 scripts/guide_usage.py GUIDES TECH_LEF OUT.png` | routing-cell usage map of a global route, by layer (the pictures `runs/img/*_route_usage.png`) |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the release run: both revisions to GDS and views side by side, `signoff run` on each, the project's checks on each final database and `make compare_revisions`; a detailed route and a sign-off run take turns under one lock (memory); results in `build/release/results.txt`. Not yet run end to end |
| `signoff run signoff/bir_slice.toml -D variant=base` | the full sign-off of one revision; with `--record` it writes its figures to `runs/signoff.csv` (generated by sign-off) |

The steps of `make ci` run side by side within 15 cores: the function
groups of both revisions with `-j 6` each, the two flows through global
placement and the hash proofs, then each revision's early sign-off with
`-j 6` once it is placed, beside the floorplan checks. blk's flow and its
early run are the longest chain. On this machine, beside a detailed route
and a global route, all eight steps passed in 1,031 s (commit 91cb43b).

`build/` is a link to a folder under `/var/cache` on the development
machine. A stage reruns when the content of its inputs changes.

## Runs

`runs/runs.rst` holds the table of runs, and each run that decided something
has its own record in `runs/`.
