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

![Placement of the base revision, run P03](runs/img/p03_placement.jpg)

## Targets and results

The table gives each target of the specification against the latest
measurement. Status is plain: **met**, **missed**, or **not run**.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock at SS, placed | 1.0 ns (WNS >= -50 ps at placement) | best WNS -61.4 ps, TNS -2,444 ps; current RTL WNS -92.5 ps | P03, eea30be; P04, 58a35ea | missed (paths between banks through the answer crossbar, see `runs/p04_placement.rst`) |
| Lookups per cycle, workload | >= 4.0 | 4.22 | sign-off bench `workload`, e3f3180 | met (RTL) |
| Go or hold answer latency | <= 8 cycles | 8 | sign-off bench `latency`, e3f3180 | met (RTL) |
| Testbench runs on RTL | all pass | 12 of 12 (base) | sign-off bench, e3f3180 | met |
| Cells, base | about 48,000 | 94,431 synthesized | P03, eea30be | missed (sizing kept at 8 banks, see specification section 4) |
| SRAM macros | 16 | 16 | P03 | met |
| Utilization, base | 44% | 44.3% at the floorplan, 48.8% placed | P03 | met |
| Outline | about 1.5:1 | die 250.722 x 167.940 um | `flow/outline.tcl` | set, to be derived again at RTL freeze |
| SLVT share | <= 28% of cells | 16.9% | P03 | met |
| Keep-out, pin sides, macro orientation, chains, layers | floorplan targets | all pass | `make check_floorplan`, P03 | met |
| Routing overflow at global route | 0 | 0 (estimate at placement) | P03 | met (estimate) |
| Static IR drop | <= 3% per rail | | | not run |
| Clock tree, routing, GDS, hold | | | | not run |
| `blk` revision | block back-invalidates, about 48% utilization | RTL not built: the define changes no logic yet | | missed |
| Mutants | 26 of 30, and 14 of 20 in control logic | 25 of 30, and 18 of 20 | `make ci-function`, e3f3180 | missed by one (all modules) |
| Sign-off (`signoff run`) | SIGNOFF PASS on both revisions | lock, design and bench pass, mutants open; full run not done | `make ci-function`, e3f3180 | not signed off |

The design is **not signed off**. `signoff/pending` lists every open item
with its reason.

## What is closed and what is open

Closed:

- Specification (`doc/`): interface, microarchitecture, registers, floorplan,
  model, verification, design review of both review rounds.
- Murphi models of the message protocol and the bank pipeline (`make model`,
  25 configurations, about 15 minutes, outside CI).
- SAT proof that the line hash is one to one at 7 to 10 banks
  (`make prove-hash`), with a broken hash kept as a failing case.
- Full base RTL: 16 links, 8 banks, 16 SRAMs, crossbars, egress, registers.
- Self-checking testbench and reference model: 12 runs, all passing on base.
- Flow through detailed placement with scan swap and stitching, a designed
  floorplan, power grid, and the project's floorplan check with its failing
  case.

Open, in the order they will be worked:

1. Placed timing at SS (P03 and P04 figures above): the answer crossbar's arbitration across the eight banks, then clock tree, routing, ECO,
   GDS and the full sign-off run in both modes at SS, TT and FF.
2. Size: 94,431 synthesized cells against the plan's 48,000. The receive
   links and banks are about twice their plan (Microarchitecture document,
   cells by unit).
3. The `blk` revision: split and merge of Blk forms are specified
   (Interface section 4.7) but not built.
4. Mutant survivors (25 of 30 caught over all modules), coverage in CI from RTL freeze on (99.9% of lines, 98.6% of branches on a mid-session bench), the scan shift simulation, the four-state
   reset simulation (Icarus 13 cannot read the RTL's arrays of structures,
   so it will run on the netlist), skew and insertion-delay reports.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
SymbiYosys or Yosys `sat`, and, outside CI, `rumur` (Debian package) for
the models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` |
| `make ci` | sign-off lock, design, bench and mutants; flow through global placement; early sign-off on the placed database; floorplan check and its failing case; hash proofs |
| `make bench` | every testbench run on both revisions |
| `make place VARIANT=base` | synthesis through detailed placement into `build/flow/base` |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/bir_slice.toml -D variant=base` | the full sign-off of one revision |

A clean run of `make ci` took about 30 minutes on this machine: the
function groups of sign-off with mutants 8 minutes, the flow through global
placement 15, the early sign-off 5, and the rest 2. Mutants stand open in
`signoff/pending`, so sign-off reports them and CI passes.

`build/` is a link to a folder under `/var/cache` on the development
machine. A stage reruns when the content of its inputs changes.

## Runs

`runs/runs.rst` holds the table of runs, and each run that decided something
has its own record in `runs/`.
