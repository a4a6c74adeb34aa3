# Hold analysis

nextpnr 0.11.1 checks hold (minimum delay) on every register path within a
clock after routing, with the clock skew of the routed clock nets, and lists
violations as `N Hold/min time violations`. Without `--timing-allow-fail` a
listed violation stops the run with an error. The whole-node runs print no
such line, and `syn/node/summary.py` reports that as "none listed". To show
that the silence means something, `make -C tests/hold test` (in CI) places
and routes a 2,000-flop shift register (`tests/cases/hold_chain.v`) twice
on each grade: once with its clock on a global line, where the tool must
finish with no hold line, and once with `--no-promote-globals`, which leaves
the clock on general routing, so its skew exceeds the flop-to-flop delay and
the tool must list violations and stop.

Run on 2026-12-22 at commit 58067f5, 13 s:

```
global clock, grade 8, none listed           pass  exit 0, routed, hold lines []
planted clock skew, grade 8, listed          pass  exit 1, 45 violations listed
global clock, grade 7, none listed           pass  exit 0, routed, hold lines []
planted clock skew, grade 7, listed          pass  exit 1, 37 violations listed
4 passed, 0 failed
```

With the planted case built like the clean one (the option removed), both
planted rows fail (`FAIL  exit 0, no violations listed`, 2 passed, 2
failed), so the test does not pass on a tool that stays silent.

What this does not cover: nextpnr checks hold only between registers of one
clock, so paths between two PLL outputs or between a PLL output and a
forwarded clock are not checked for hold (the crossing structures do not
rely on them). It uses its own delay model at one corner per speed grade,
and it does not time the gearing cells' edge-clock transfers or the pins.
