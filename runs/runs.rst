Runs
====

One row per run that reached a stage worth recording, newest last. Slacks
are the worst at the slow corner (setup) and over the slow and fast
corners (hold), in ns, from the flow's own timing unless the row names
sign-off. Areas are standard cells without fill, in mm2. Records of the
runs that decided something are beside this file.

======== =========================== ================= ====== ====== ====== ======== === =====
run      input                       stage reached     WNS    TNS    hold   overflow DRC area
======== =========================== ================= ====== ====== ====== ======== === =====
synth-1  RTL of 79b292c              synthesis         +0.02  --     --     --       --  2.18
place-1  RTL before 5c188eb          detailed place    -0.110 -0.110 --     --       --  2.23
route-1  place-1's flow, scratch     global route      +0.260 0      +0.009 12,987   --  --
route-2  as route-1, channel fixes   GDS               +0.609 0      +0.038 0        4   2.875
route-3  power-grid via fix          GDS               +0.609 0      +0.038 0        0   2.875
route-4  synthesis of 79b292c        GDS               +0.437 0      +0.056 0        2   2.847
route-5  via stack fix               GDS               +0.496 0      +0.058 0        0   2.856
sign-5   sign-off of route-5         whole run         record --     --     --       4   --
route-6  constant-net buffers gone   GDS               +0.495 0      +0.050 0        0   2.858
route-7  repair of long wires        GDS               +0.011 0      +0.072 0        0   2.891
sign-7   sign-off slack of route-7   slack only        -0.28  -2.254 +0.068 --       --  --
route-8  setup margin 0.3 ns         GDS               +0.552 0      +0.047 0        0   2.873
sign-8   sign-off slack of route-8   slack only        +0.285 0      +0.047 --       --  --
sign-8   whole run on route-8        whole run         +0.285 0      +0.047 --       4   2.873
route-9  rows cut 4 um from memories GDS               +0.307 0      +0.072 0        0   2.905
sign-9   sign-off checks of route-9  slack, electrical -0.109 -1.127 --     --       --  --
eco-1    respin of route-9, sign-off GDS               -0.109 -1.142 +0.071 --       0   2.905
drc-9    DRC of route-9              DRC only          --     --     --     --       0   --
route-10 flow of 0e22a07, 8 engines  GDS               +0.105 0      +0.087 0        0   --
sign-10  route-10, sign-off checks   slack, electrical +0.186 0      +0.087 --       --  --
synth-2  RTL of e4285d1, 4 engines   synthesis         +0.03  --     --     --       --  1.59
place-11 synth-2, no setup repair    detailed place    -2.538 -316.4 --     --       --  --
place-11 setup repair at placement   detailed place    +0.503 0      --     --       --  --
place-11 read-bus registers held     detailed place    +0.279 0      --     --       --  --
route-11 place-11 held, a875ea3      GDS               +0.233 0      +0.088 0        0   2.173
sign-11  whole run on route-11       whole run         +0.329 0      +0.081 --       0   2.173
eco-2    respin of route-11, b89f4e3 GDS               +0.232 0      +0.088 --       0   2.173
route-11 rebuilt, flow of 98a5201    GDS               +0.233 0      +0.088 0        0   2.173
mut-12   bench of 98a5201            mutants only      --     --     --     --       --  --
mut-12p  mut-12 with patience 5      mutants only      --     --     --     --       --  --
eco-2    again on rebuilt route-11   GDS               +0.232 0      +0.088 --       0   2.173
sign-12  route-11, bench of da6d64e  whole run         +0.329 0      +0.081 --       0   2.173
rsign-1  eco-2, bench of da6d64e     whole run         +0.328 0      +0.081 --       0   2.173
ci-12    fresh clone of d4af9f1      CI, 9 checks      --     --     --     --       --  --
rel-1    route-11, at 7a9cb17        release bars      +0.329 0      +0.081 --       0   2.173
clean-1  fresh clone of 8e89602      make signoff      +0.329 0      +0.081 0        0   2.173
rrel-1   eco-2, at 49b1114           release bars      +0.328 0      +0.081 --       0   2.173
mut-13   bench of 0620c6f, 1.6d      mutants only      --     --     --     --       --  --
surv-1   survivor check, 50cd625     5 mutants, sim    --     --     --     --       --  --
surv-1c  its control on c03          1 mutant, sim     --     --     --     --       --  --
surv-1r  respin RTL, 50cd625         5 mutants, sim    --     --     --     --       --  --
clean-2  fresh clone of 50cd625      make signoff      +0.329 0      +0.081 0        0   2.173
ci-13    fresh clone of a30b999      CI, 10 checks     --     --     --     --       --  --
ci-14    fresh clone of 592c6c6      CI, 10, serial    --     --     --     --       --  --
ci-15    fresh clone of b9fb037      CI, 10, 2 lanes   --     --     --     --       --  --
eqr-1    respin of clean-2, 50cd625  equivalence       --     --     --     --       --  --
drc-x1   clean-2's GDS, extra rules  stopped, 2 h 11   --     --     --     --       --  --
clean-3a fresh clone of 6867d39      stopped early     --     --     --     --       --  --
clean-3  fresh clone of 2b5943c      base: record FAIL +0.329 0      +0.081 0        0   2.173
ci-16    fresh clone of b78014e      CI, 10 checks     --     --     --     --       --  --
clean-4  fresh clone of 0d21638      make signoff      +0.329 0      +0.081 0        0   2.173
stops-1  clean-4's base, 0d21638     respin stops      --     --     --     --       --  --
stops-1c 0fca1e8's respin script     control, fails    --     --     --     --       --  --
drc-x2   clean-3's GDS, extra rules  stopped, 4 h 15   --     --     --     --       --  --
hoff-1   clean-4's build             hand-off views    --     --     --     --       --  --
rel-2    clean-4's build, 0d21638    release bars      +0.329 0      +0.081 --       0   2.173
rrel-2   clean-4's respin, 0d21638   release bars      +0.328 0      +0.081 --       0   2.173
synth-3  e8 RTL of abc1588           synthesis         +0.01  --     --     --       --  2.22
e8-bench e8 RTL, bench patched       14 bench runs     --     --     --     --       --  --
place-12 synth-3, flow of 7ed41aa    detailed place    +0.505 0      --     --       --  --
route-12 place-12                    GDS               +0.087 0      +0.071 0        0   2.910
slk-12   route-12, sign-off          slack, electrical +0.122 0      +0.067 --       --  --
place-13 base pin order, 3b7b61e     detailed place    +0.497 0      --     --       --  --
route-13 place-13                    GDS               +0.260 0      +0.076 0        0   2.929
e8-rates e8 bench binary             rates, 1-4 bursts --     --     --     --       --  --
esign-1  route-13, at 2cf71a3        whole run, e8     +0.308 0      +0.076 --       0   2.929
hoff-e8  route-13                    hand-off views    --     --     --     --       --  --
erec-1   route-13, at d60427e        record, e8 groups +0.308 0      +0.076 --       --  2.929
drc-x3   clean-4's GDS, extra rules  lost, over 5 h    --     --     --     --       --  --
rb-base  empty build, 7d6a33e        GDS, = clean-4    +0.233 0      +0.088 0        0   2.173
rb-e8    empty build, 7d6a33e        GDS, = route-13   +0.260 0      +0.076 0        0   2.929
mut-14   base, cb5fc2f, patience 10  mutants only      --     --     --     --       --  --
drc-x4   rb-base's GDS, extra rules  drc, pass, 1 h 28 --     --     --     --       0   --
esign-2  rb-e8, at cb5fc2f           whole run, e8     +0.308 0      +0.076 --       0   2.929
erec-2   rb-e8, at d8fd7b3           record, constr.   --     --     --     --       --  --
surv-2   base RTL, control draw      3 mutants, sim    --     --     --     --       --  --
surv-2e  e8 RTL, control draw        2 mutants, sim    --     --     --     --       --  --
surv-3e  e8 RTL, all draw            3 mutants, sim    --     --     --     --       --  --
esign-3  rb-e8, at bfbbc6d           whole run, PASS   +0.308 0      +0.076 --       0   2.929
drc-x5   rb-e8's GDS, extra rules    drc, pass, 2 h 19 --     --     --     --       0   --
e8rel-1  rb-e8, at 11a09d8           release bars, e8  +0.308 0      +0.076 --       0   2.929
ci-17    fresh clone of 505b12a      CI, 11 checks     --     --     --     --       --  --
mut-15   respin RTL, patience 10     mutants, 25 of 30 --     --     --     --       --  --
rtlp-1   base RTL, patience 10       rtl, 461 random   --     --     --     --       --  --
rtlp-2   e8 RTL, patience 10         rtl, 933 random   --     --     --     --       --  --
drc-x6   respin GDS, extra rules     drc, pass, 1 h 36 --     --     --     --       0   --
ci-18    fresh clone of 9992479      CI, 11 checks     --     --     --     --       --  --
clean-5  fresh clone of d573561      make signoff      +0.329 0      +0.081 --       0   2.173
clean-5  same clone, e8-signoff      whole run, PASS   +0.308 0      +0.076 --       0   2.929
hoff-2   clean-5's build             hand-off views    --     --     --     --       --  --
hoff-2e  clean-5's e8 build          hand-off views    --     --     --     --       --  --
ci-19    fresh clone of 3172b9d      CI, 11 checks     --     --     --     --       --  --
e8rel-2  clean-5's e8 build          release bars, e8  +0.308 0      +0.076 --       0   2.929
pwr-1    e8 power patch, first draft global route      -0.674 --     --     17,384   --  --
pwr-2    e8 power patch, pairs       global route      -0.219 --     --     18,893   --  --
pwr-3    pwr-2, captures in channels global route      +0.309 0      -0.028 11,281   --  --
pwr-4    e8 power patch, halves      GDS               +0.119 0      +0.077 9,941    0   2.903
pchk-1   sign-off checks of pwr-4    power, slack      +0.196 0      +0.074 --       --  --
clean-6  fresh clone of 2234bb2      whole runs, 3     +0.308 0      +0.076 --       0   2.929
orec-1   clean-6's e8 build          record, outline   --     --     --     --       --  --
rchk-1   clean-6's e8 at a3f90fc     bench, record     --     --     --     --       --  --
ci-20    fresh clone of 22a3671      CI, 12 checks     --     --     --     --       --  --
prec-1   pwr-4 rebuilt in build/e8   record, 9 checks  +0.196 0      +0.074 --       --  2.903
psign-1  pwr-4 rebuilt, e65629b      whole run, e8     +0.196 0      +0.074 --       0   2.903
ci-21    fresh clone of 24fd933      CI, 12 checks     --     --     --     --       --  --
prel-1   psign-1's build             release bars, e8  +0.196 0      +0.074 --       0   2.903
mut-16   base mutants, patience 20   mutants           --     --     --     --       --  --
mut-17   respin mutants, patience 20 mutants           --     --     --     --       --  --
pwr-6a   e8 engine regions, columns  detailed place    -0.892 --     --     --       --  --
pwr-6b   regions less the channels   global route      --     --     --     588      --  --
pwr-6c   pwr-6b, incremental rerun   global route      -0.224 -0.224 --     11       --  --
pwr-6d   seeds over own areas        GDS               +0.104 0      +0.078 7        0   2.955
pwr-6e   pwr-6c, registers at pins   detailed place    -0.046 -0.046 --     --       --  --
pwr-6f   regions with own channel    GDS               +0.140 0      +0.082 2        0   2.898
pchk-3   sign-off checks of pwr-6f   power, slack      -0.566 -0.927 +0.079 --       --  --
pwr-6    pwr-6f, reset bypass in ECO GDS               +0.148 0      +0.082 2        0   2.898
pchk-5   sign-off checks of pwr-6    power, slack      +0.169 0      +0.079 --       --  --
prec-2   pwr-6 in build/e8, fc51b66  record, 9 checks  +0.169 0      +0.079 --       --  2.898
hoff-4e  pwr-6's views, b63b477      hand-off views    --     --     --     --       --  --
prel-2   pwr-6 in build/e8, b63b477  release bars, e8  +0.169 0      +0.079 --       0   2.898
clean-7  fresh clone of b63b477      GDS; e8 killed    --     --     --     --       --  --
drc-x7   extra DRC rules, pwr-6 GDS  stopped by hand   --     --     --     --       --  --
clean-7b clean-7's e8, again         disk full, 26 ok  --     --     --     --       --  --
ci-22    fresh clone of 917a44f      CI, disk full     --     --     --     --       --  --
ci-23    fresh clone of 917a44f      CI, 12 checks     --     --     --     --       --  --
clean-7c clean-7's e8, third time    whole run, e8     +0.169 0      +0.079 --       0   2.898
rb-e8c   empty build, 6395f39        GDS, = pwr-6      +0.148 0      +0.082 2        0   2.898
rb-base2 empty build, 6395f39        GDS, = clean-4    +0.233 0      +0.088 0        0   2.173
rb-resp2 respin of rb-base2          GDS, = eco-2      +0.232 0      +0.088 --       0   2.173
ci-24    fresh clone of 7db954f      CI, 12 checks     --     --     --     --       --  --
drc-x8   rb-e8c's GDS, extra rules   drc, pass, 2 h 52 --     --     --     --       0   --
mut-18   base mutants, patience 40   mutants           --     --     --     --       --  --
mut-19   respin mutants, patience 40 mutants           --     --     --     --       --  --
mut-20   base mutants, patience 400  mutants           --     --     --     --       --  --
======== =========================== ================= ====== ====== ====== ======== === =====

The DRC column counts router markers in the route rows and the IHP deck's
markers in the sign-off rows. The n-well spacing fix is in ``drc_nwell.rst``. Routes 1 to 6 are described in
``route.rst``, the sign-off runs in ``signoff.rst``, the first synthesis
and the engine count in ``synthesis.rst``, the mutation runs in
``mutants.rst``, the metal-only respin in ``respin.rst``, the four-engine layout and
its sign-off in ``closure.rst``, and the release candidate, release bars and
hand-off views in ``release.rst``, and the eight-engine speed grade (runs
synth-3 onwards marked e8 or naming it) in ``speed_grade.rst``, and its
power recovery (runs pwr-1 to pchk-1, prec-1, psign-1, prel-1 and pwr-6a
to prel-2) in ``power_e8.rst``, clean-7, the rebuilds rb-base2, rb-resp2
and rb-e8c, ci-24 and drc-x8 in ``release.rst``.
