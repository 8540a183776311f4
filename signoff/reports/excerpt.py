#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report.json: one line per check, the
failed items, the main figures and the verdict.

    python3 signoff/reports/excerpt.py REPORT_JSON NAME RUN REVISION COMMIT > FILE
"""
import json
import sys

FIGURES = ['bench_line_cycles', 'synth_cells', 'die_area_um2', 'cell_area_um2',
           'power_mw', 'setup_slack_ns', 'hold_slack_ns', 'ir_drop_pct']


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, name, run, revision, commit = sys.argv[1:]
    with open(path) as file:
        report = json.load(file)
    print(f"# {name}_{run.lower()}.txt : check lines of release run {run}, {revision} revision, "
          f"clean clone of commit {commit}")
    print(f"# written by signoff/reports/excerpt.py from the run's report.json; "
          f"signoff run signoff/{name}.toml --release, from make signoff SIGNOFF_FLAGS=--release")
    for check, body in report['checks'].items():
        status = body['status'].upper()
        items = body.get('items', [])
        passed = sum(1 for item in items if item['status'] == 'pass')
        if status == 'N/A':
            reasons = body.get('notes') or [item['text'] for item in items]
            if not reasons:
                sys.exit(f"excerpt: check {check} is N/A without a reason in {path}")
            text = '; '.join(reasons)
            print(f"N/A   {check:12s} {text}")
        else:
            print(f"{status:5s} {check:12s} {passed} of {len(items)} items passed, "
                  f"{body.get('seconds', 0):.0f} s")
        if status != 'PASS':
            for item in items:
                if item['status'] != 'pass':
                    print(f"        {item['status']} {item['name']}: {item['text']}")
    figures = report.get('figures', {})
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        sys.exit(f"excerpt: figures missing from {path}: {', '.join(missing)}")
    print("figures: " + " ".join(
        f"{key}={figures[key]:.5g}" if isinstance(figures[key], float) else f"{key}={figures[key]}"
        for key in FIGURES))
    print(f"SIGNOFF {report['verdict'].upper()} {name}")


if __name__ == '__main__':
    main()
