import sys


def measure(path):
    period = None
    report = None
    kept = None
    asserted = None
    reports, pieces, seen = [], [], []
    for line in open(path):
        fields = line.split()
        # Every case starts from a reset of all four domains, which is not counted.
        if line.startswith("RUN "):
            report = None
            continue
        if len(fields) < 2 or fields[0] != "REDO":
            continue
        kind = fields[1]
        if kind == "period":
            period = int(fields[2]) / 1000
            continue
        time = float(fields[2])
        if kind == "row":
            report, kept = time, float(fields[4])
        elif kind == "piece" and report is not None:
            # The first piece after a frame's last report belongs to that report.
            if not pieces or pieces[-1][0] != report:
                reports.append(report - kept)
            pieces.append((report, (time - report) / period - int(fields[4])))
        elif kind == "asserted" and report is not None:
            asserted = time
        elif kind == "seen" and asserted is not None:
            seen.append(time - asserted)
            asserted = None
    return period, reports, [cycles for _, cycles in pieces], seen


def main():
    grades = {}
    for path in sys.argv[1:]:
        period, reports, pieces, seen = measure(path)
        if period is None or not reports or not pieces or not seen:
            print(f"{path}: no redo measured")
            return 1
        grade = grades.setdefault(period, ([], [], [], []))
        grade[0].append(path)
        for figures, more in zip(grade[1:], (reports, pieces, seen)):
            figures += more
    for period, (paths, reports, pieces, seen) in sorted(grades.items(), reverse=True):
        print(f"clk_core {period:.3f} ns, {len(paths)} runs")
        print(f"  last row reported after the last kept word  {min(reports):6.2f} to {max(reports):6.2f} ns, {len(reports)} redos")
        print(f"  piece of slot s inserted after the report   {min(pieces):6.2f} to {max(pieces):6.2f} + s cycles, {len(pieces)} pieces")
        print(f"  reset seen after it is asserted             {min(seen):6.2f} to {max(seen):6.2f} ns, {len(seen)} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
