..
   -----------------------------------------------------------------------------
   README.rst  Table of the synthesis, layout and sign-off runs
   -----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table below
gives the stage it reached and its figures. Timing is at the slow corner for
setup and at the fast corner for hold. Layout figures up to L16 are the flow's
own, with the router's estimate or extraction, and not sign-off figures; those
of L17 to L19, L22, L23, L27, L31, L34, L38, L40 to L47, L50, L53, L58, L60, L67, L69, L70, L72, L73, L75, L80, L83, L84, L86 to L92, L94 and L95 are the sign-off command's (for L43 to L53, L60 to L75, L80 and L83 to L95 its slack and clocks checks, or its slack and power checks, alone, until the recorded runs of L73, L80 and L84), L56's and those marked (flow) the routed ECO's timer. L24 to L26
and L39 are the flow's timer on the stage databases (run records r07 and
r12). runs/signoff.csv holds the figures of the last recorded whole sign-off
run (L40), and runs/signoff_summary.txt its summary with the project's own
checks. The release run of release 1.0 on L38 is in run record r10, with its
summary in runs/release_summary.txt; that of release 1.1 on L40 is in run
record r13, with its summary in runs/release_1.1_summary.txt. Release 1.2,
the ECO of STATUS[5] on L40, is run E1 in run record r14. Since release 1.2,
runs/signoff.csv held two configurations, dsync (L40) and dsync_eco (the
ECO on it), each under its own name. Release 1.3, the clock gates on a new
layout L42, is in run record r15, and runs/signoff.csv holds its recorded
run alone; its release run and views are summarized in
runs/release_1.3_summary.txt. Release 1.4 (layout L58, run record r16)
replaced them with its recorded run, which ended SIGNOFF FAIL, and its
summary. Release 1.5 (layout L73, run record r17) replaced them in turn with
its recorded run, which ended SIGNOFF OPEN. Release 1.6 (layout L80, run
record r18) replaced them with its own recorded run, which ended SIGNOFF OPEN.
Release 1.7 (layout L84, run record r19) replaced them with its recorded
run, which ended SIGNOFF OPEN on the power goal alone.

===  ======  ==========================  =====  ===============  ========  ================  =====  =========
Run  Record  Change                      Stage  WNS / TNS, ns    Hold, ns  Overflow          DRC    Area
===  ======  ==========================  =====  ===============  ========  ================  =====  =========
S1   r01     trial, NUM_CHAN = 4         synth  estimate met     --        --                --     2.895 mm2
S2   r02     NUM_CHAN = 5                synth  estimate met     --        --                --     3.624 mm2
L1   r03     lying SRAMs in R_SW         place  -12.4            --        --                --     --
L2   r03     no buffers kept by placer   place  -12.4 / -1,614   --        --                --     --
L3   r03     demapper at the notch       cts    -11.66 / -3,728  +0.10     20,411 / 101,470  --     --
L4   r03     every SRAM block upright    grt    -11.8 / -8,523   -0.03     10,526 / 40,218   --     --
L5   r03     fences per tile             grt    --               --        283,051           --     --
L6   r03     partial blockage            grt    --               --        351,399           --     --
L7   r03     grid joins in R_SW          grt    -11.8 / -3,083   +0.10     11,316 / 85,809   --     --
S3   r02     paths after the clock tree  synth  estimate met     --        --                --     3.721 mm2
L8   r04     reserves, constraints       grt    -0.89 / -114.6   +0.10     79 / 234          --     --
L9   r04     demapper joins, DOUT kept   grt    +0.156 / 0       +0.10     7 / 4             --     --
L10  r04     netlist of S3               grt    -2.93 / -405.8   +0.09     23 / 87           --     --
L11  r04     clustered reset trees       grt    -0.56 / -18.2    +0.10     4 / 8             --     --
L12  r04     all reset nets rebuilt      route  -1.04 / -28.6    +0.07     5 / 4             2,131  --
L14  r04     via pairs, pins on tracks   route  +0.356 / 0       +0.10     1 / 8             0      --
L15  r04     supplies of late cells      route  +0.175 / 0       +0.04     1                 0      --
S4   r04     loop period mean (N1)       synth  estimate met     --        --                --     3.736 mm2
L16  r05     DOUT registers, margins     route  +0.148 / 0       +0.056    4                 0      72.4% of L
L17  r05     scan repeater net names     route  -0.011 / -0.01   met       4                 0      72.4% of L
L18  r05     port nets keep port names   route  -0.011 / -0.01   met       4                 0      72.4% of L
L19  r06     grid, clock drivers, ECO    route  -0.121 / -0.12   met       9                 0      --
L20  r06     L19 with a router setting   route  as L19           --        9                 0      --
L21  r06     sign-off aim of the router  place  --               --        --                --     --
L22  r06     port latency, ECO margins   route  met              --        --                0      --
L23  r06     port-clock drivers raised   route  +0.007 / 0       +0.057    --                0      72.3% of L
L24  r07     L23 at 4 threads            grt    +0.280 / 0       +0.094    8                 --     --
L25  r07     designed clk_core trunk     grt    -0.755 / -129.8  -0.016    14                --     --
L26  r07     trunk, taps evened out      cts    -1.607 / -51.8   +0.100    --                --     --
L27  r08     corner capacitance in flow  route  +0.213 / 0       +0.064    --                0      71.9% of L
L28  r08     SRAM constant pins shared   route  --               --        --                --     72.2% of L
L29  r08     slew margin 25%             grt    --               --        --                --     --
L30  r08     L29, tree skew bounded      cts    --               --        --                --     --
L31  r08     clock edges, margin 0.1     route  +0.285 / 0       +0.020    --                --     71.5% of L
L34  r08     ECO hold and port latency   route  +0.368 / 0       +0.037    --                --     71.7% of L
L35  r08     ECO hold to 0.13 ns         route  --               --        --                --     --
L36  r08     L35, ECO locks other cells  route  --               --        --                --     72.1% of L
L37  r08     release build, first        route  --               --        --                --     71.7% of L
L38  r08     release build, sign-off     route  +0.162 / 0       +0.094    --                0      71.5% of L
B1   r09     bench for the mutant check  bench  --               --        --                --     --
L38  r10     release run of L38          route  +0.162 / 0       +0.094    --                0      71.5% of L
B2   r11     overflow meeting watched    bench  --               --        --                --     --
L39  r12     trunk, taps of one arrival  grt    -0.451 / -4.0    +0.072    272               --     --
L40  r12     balanced builder's tree     route  +0.385 / 0       +0.054    61                0      71.6% of L
L40  r13     release run of L40          route  +0.385 / 0       +0.054    --                0      71.6% of L
E1   r14     ECO of STATUS[5] on L40     route  +0.363 / 0       +0.052    --                0      71.6% of L
L41  r15     clock gates, shared resets  route  +0.053 / 0       +0.030    --                0      --
L42  r15     reset subtrees for gates    route  +0.301 / 0       +0.003    41                0      68.9% of L
L42  r15     release run of L42          route  +0.301 / 0       +0.003    --                0      68.9% of L
L43  r16     gated branches and copies   route  -0.032 / -0.17   +0.072    --                0      --
L44  r16     SRAM copies, wide groups    route  +0.412 / 0       +0.054    --                0      --
L45  r16     752 gate copies             route  -0.216 / --      -0.003    --                0      --
L46  r16     leaves within 200 um        route  +0.056 / 0       -0.060    --                0      --
L47  r16     spares, ordered chains      route  -0.822 / --      -0.104    --                0      2.322 mm2
L50  r16     no ordered chains, lifts    route  +0.159 / 0       -0.199    --                0      2.317 mm2
L53  r16     gate copy for each SRAM     route  +0.052 / 0       -0.035    --                0      --
L54  r16     channel gates uncopied      grt    -1.636 / -407    +0.124    --                --     --
L56  r16     release 1.3's tree, spares  route  +0.192 (flow)    +0.080    --                0      --
L58  r16     late port regs lifted       route  +0.262 / 0       +0.068    --                0      70.5% of L
L59  r17     repaired RTL, 1.4 flow      route  -0.304 (flow)    +0.079    --                --     --
L60  r17     leaf slew in ECO round 2    route  -0.115           -0.013    --                --     --
L61  r17     setup sizing in round 2     route  -0.189 (flow)    +0.002    --                --     --
L62  r17     ECO priced for speed 10     route  -0.129 (flow)    +0.026    --                --     --
L63  r17     ECO priced for speed 30     route  -0.165 (flow)    -0.002    --                --     --
L64  r17     tree skew aim 0.1 ns        cts    --               --        --                --     --
L65  r17     no useful skew              cts    --               --        --                --     --
L66  r17     gate loads, first level     route  -0.016 (flow)    +0.064    --                --     --
L67  r17     lift slew rule, 7 threads   route  +0.117           +0.075    --                --     --
L68  r17     chain ends at stitching     route  -0.215 (flow)    +0.054    --                --     --
L69  r17     L67 at 8 threads            route  +0.117           +0.075    --                --     --
L70  r17     late chain heads replaced   route  +0.232           +0.079    --                --     --
L71  r17     gate loads deep in ECO      route  +0.107 (flow)    -0.001    --                --     --
L72  r17     ECO gate loads 1st level    route  +0.362           -0.004    --                --     --
L73  r17     one lift buffer a net       route  +0.231 / 0       +0.043    --                0      69.3% of L
L74  r17     buffers beside gates        route  -0.213 (flow)    +0.062    --                --     --
L75  r17     two lift buffers a net      route  +0.355           +0.015    --                --     --
L76  r17     gate buffers, tree only     route  -0.214 (flow)    +0.003    --                --     --
L77  r18     clock lift, any reach       route  +0.208 (flow)    -0.012    --                --     --
L78  r18     gates at register centre    route  -1.542 (flow)    +0.083    --                --     --
L79  r18     gates of 32 regs, 40 um     route  +0.022 (flow)    +0.076    --                --     --
L80  r18     gates beside registers      route  +0.225 / 0       +0.082    --                0      --
L81  r18     L80, enable slack rule      route  as L80           as L80    --                --     --
L82  r18     gates of 24 registers       route  -0.278 (flow)    +0.080    --                --     --
L83  r19     chains in tree order        route  +0.337           +0.085    --                --     --
L84  r19     ECO power recovery          route  +0.443 / 0       +0.082    --                0      68.4% of L
L85  r19     recovery after the tree     route  -0.359 (flow)    +0.065    --                --     --
L86  r19     recovery at 0.30 ns         route  +0.356           +0.081    --                --     --
L87  r19     L86, hold margin 0.065      route  +0.302           +0.052    --                --     --
L88  r19     L84, hold margin 0.065      route  +0.448           +0.077    --                --     --
L89  r19     recovery in both rounds     route  +0.428           +0.080    --                --     --
L90  r19     slew margin 30              route  +0.061           +0.070    --                --     --
L91  r19     registers sized down        route  +0.382           +0.078    --                --     --
L92  r19     SRAM clocks 0.8 ns ahead    route  +0.236           +0.080    --                --     --
L93  r19     SRAM clocks 1.0 ns ahead    route  -0.361 (flow)    +0.046    --                --     --
L94  r19     recovery at 0.40 ns         route  +0.372           +0.102    --                --     --
L95  r19     recovery at 0.55 ns         route  +0.379           +0.082    --                --     --
===  ======  ==========================  =====  ===============  ========  ================  =====  =========
