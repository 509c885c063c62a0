import math
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("port", "heavy"):
                continue
            if len(words) != 6:
                sys.exit(f"port_slack: unparsed line in {path}: {line.strip()}")
            kind, name, direction, state, setup, hold = words
            if state != "timed":
                continue
            table[(kind, name.strip("{}"), direction)] = (float(setup), float(hold))
    if not table:
        sys.exit(f"port_slack: no timed port in {path}")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_slack.py RELEASE_MODEL_DIR ECO_MODEL_DIR")
    rows = [
        ("setup at inputs", "port", "input", 0),
        ("hold at inputs", "port", "input", 1),
        ("setup at outputs, 4 fF", "port", "output", 0),
        ("hold at outputs, 4 fF", "port", "output", 1),
        ("setup at outputs, 40 fF", "heavy", "output", 0),
        ("hold at outputs, 40 fF", "heavy", "output", 1),
    ]
    corners = ("slow", "fast", "typical")
    ranges = {}
    for corner in corners:
        release = read(f"{sys.argv[1]}/flat_{corner}.txt")
        eco = read(f"{sys.argv[2]}/flat_{corner}.txt")
        if release.keys() != eco.keys():
            sys.exit(f"port_slack: the {corner} tables time different ports")
        for label, kind, direction, index in rows:
            changes = []
            worst = None
            for key, figures in eco.items():
                if key[0] != kind or key[2] != direction:
                    continue
                before, after = release[key][index], figures[index]
                if math.isinf(before) or math.isinf(after):
                    continue
                change = after - before
                changes.append(change)
                if worst is None or change < worst[0]:
                    worst = (change, key[1])
            if not changes:
                sys.exit(f"port_slack: no {label} figure at {corner}")
            ranges[(label, corner)] = (min(changes), max(changes), worst[1])
    print("| slack change (ps) | " + " | ".join(corners) + " |")
    for label, *_ in rows:
        cells = [f"{ranges[(label, c)][0]:+.1f} to {ranges[(label, c)][1]:+.1f}" for c in corners]
        print(f"| {label} | " + " | ".join(cells) + " |")
    for label, *_ in rows:
        for corner in corners:
            print(f"worst {label} {corner}: {ranges[(label, corner)][2]}")


if __name__ == "__main__":
    main()
