import sys

USAGE = "usage: view_parasitics.py CORNER VIEW_SPEF SIGNOFF_SPEF [CORNER VIEW_SPEF SIGNOFF_SPEF ...]"

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_spef(path):
    units = {}
    names = {}
    totals = {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith(UNITS):
                key, value, unit = line.split()[:3]
                units[key] = (float(value), unit.upper())
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                net = names.get(fields[1], fields[1])
                if net in totals:
                    raise ValueError(f"{path}: net {net} appears twice")
                totals[net] = float(fields[2])
    missing = [key for key in UNITS if key not in units]
    if missing:
        raise ValueError(f"{path}: no {' '.join(missing)} in the header")
    if not totals:
        raise ValueError(f"{path}: no *D_NET")
    return units, totals


def compare(corner, view_path, signoff_path):
    view_units, view_totals = read_spef(view_path)
    signoff_units, signoff_totals = read_spef(signoff_path)
    faults = []
    for key in UNITS:
        if view_units[key] != signoff_units[key]:
            faults.append(f"{key} {view_units[key][0]:g} {view_units[key][1]} in the view, "
                          f"{signoff_units[key][0]:g} {signoff_units[key][1]} in sign-off's")
    only_view = sorted(set(view_totals) - set(signoff_totals))
    only_signoff = sorted(set(signoff_totals) - set(view_totals))
    if only_view:
        faults.append(f"{len(only_view)} nets only in the view, first {only_view[0]}")
    if only_signoff:
        faults.append(f"{len(only_signoff)} nets only in sign-off's, first {only_signoff[0]}")

    # Totals in picofarads, after each file's own unit
    view_scale = view_units["*C_UNIT"][0]
    signoff_scale = signoff_units["*C_UNIT"][0]
    worst_net = None
    worst = 0.0
    differing = 0
    for net in set(view_totals) & set(signoff_totals):
        view_pf = view_totals[net] * view_scale
        signoff_pf = signoff_totals[net] * signoff_scale
        difference = abs(view_pf - signoff_pf) / max(abs(signoff_pf), 1e-9)
        if difference > 1e-4:
            differing += 1
        if difference > worst:
            worst = difference
            worst_net = net
    if differing:
        faults.append(f"{differing} nets differ in total capacitance by over 0.01%, "
                      f"worst {worst_net} by {worst * 100:.2f}%")

    print(f"{corner}: view {view_path}")
    print(f"{corner}: sign-off {signoff_path}")
    print(f"{corner}: C_UNIT {view_scale:g} / {signoff_scale:g}, nets {len(view_totals)} / "
          f"{len(signoff_totals)}, largest difference in total capacitance {worst * 100:.4f}%")
    for fault in faults:
        print(f"{corner}: FAIL {fault}")
    return not faults


def main(arguments):
    if not arguments or len(arguments) % 3:
        print(USAGE, file=sys.stderr)
        return 2
    passed = True
    for index in range(0, len(arguments), 3):
        corner, view_path, signoff_path = arguments[index:index + 3]
        try:
            passed &= compare(corner, view_path, signoff_path)
        except (OSError, ValueError) as error:
            print(f"{corner}: FAIL {error}")
            passed = False
    print("view parasitics: " + ("pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
