#!/usr/bin/env python3
"""Differential simulation of two RTL versions of one design at every output port.

Both versions are built with the sign-off bench under the survivor check's
wrapper, which logs every output port whenever one changes. Every bench run,
the speed grade's extra bench runs and three runs with a core reset inside a
burst are played on both, and the logs are compared: the check passes only
when no output port differs at any time in any run. This is a simulation
over those runs, not a proof.

    python3 scripts/diff_sim.py --reference build/e8_before/design.json --candidate build/e8/design.json
"""

import argparse
import concurrent.futures
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "survivor_sim"))
import run as survivor  # noqa: E402

RESET_RUNS = ["+test=workload +survivor_reset=3", "+test=two_bursts +survivor_reset=20",
              "+test=workload +survivor_reset=60"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", type=pathlib.Path, required=True, help="design description of the RTL before")
    parser.add_argument("--candidate", type=pathlib.Path, required=True, help="design description of the RTL after")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=2, help="builds side by side")
    parser.add_argument("--threads", type=int, default=4, help="build threads of each")
    args = parser.parse_args()

    specs = {"reference": survivor.design(args.reference), "candidate": survivor.design(args.candidate)}
    bench = specs["candidate"]["bench"]
    if specs["reference"]["bench"]["plusargs"] != bench["plusargs"]:
        sys.exit("DIFF SIM FAIL: the two designs' benches have different runs")
    entries = list(bench["plusargs"]) + survivor.SPEED_GRADE_RUNS + RESET_RUNS
    judged = {survivor.run_name(entry) for entry in list(bench["plusargs"]) + survivor.SPEED_GRADE_RUNS}
    args.out.mkdir(parents=True, exist_ok=True)

    def job(key):
        binary = survivor.build(key, None, specs[key], args.out, args.threads, {})
        return key, survivor.play(key, binary, specs[key], args.out, entries)

    results, failed, errors = {}, [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in concurrent.futures.as_completed([pool.submit(job, key) for key in specs]):
            try:
                key, played = future.result()
                results[key] = played
            except Exception as error:  # a build that failed fails the check
                errors.append(str(error))

    report = []
    if len(results) == 2:
        for entry in entries:
            name = survivor.run_name(entry)
            reference, candidate = results["reference"][name], results["candidate"][name]
            for key, played in (("reference", reference), ("candidate", candidate)):
                if played[0] != "pass" and name in judged:
                    failed.append(f"{key} {name}: the bench does not pass")
            try:
                difference = survivor.compare(f"{reference[1]}.ports", f"{candidate[1]}.ports")
            except (OSError, RuntimeError, ValueError, IndexError) as error:
                difference = f"trace unreadable: {error}"
            if difference:
                failed.append(f"{name}: {difference}")
            report.append(f"  {name:40s} bench {reference[0]:4s} / {candidate[0]:4s} outputs "
                          f"{'DIFFER: ' + difference if difference else 'equal'}")
    report += [f"error: {line}" for line in errors]
    failed += errors
    verdict = "DIFF SIM FAIL" if failed else "DIFF SIM PASS"
    report.append(f"{verdict}: {len(entries)} runs, {len(bench['plusargs'])} of them the bench's, "
                  f"{'no output port differs' if not failed else str(len(failed)) + ' differences or faults'}")
    text = "\n".join(report) + "\n"
    (args.out / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
