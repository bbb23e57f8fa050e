#!/usr/bin/env python3
# ============================================================================
# correlate_rc.py: the flow's wire capacitances, fitted on an extracted run
# ============================================================================
#
#   correlate_rc.py NET_RC.csv RUN COMMIT OUTPUT.tcl
#
# NET_RC.csv comes from flow/scripts/net_rc.tcl on the typical corner's SPEF
# (the kit's nominal extraction rules). A least-squares fit of each net's
# wire capacitance on its routed length per layer gives each layer's
# capacitance per um; the clock nets and the signal nets also get one mean
# figure each, for the estimates before layers are assigned. The flow's
# corners scale every capacitance as the extraction of the final stage does
# (RC_SCALE_SLOW and RC_SCALE_FAST of flow/config.mk, given as arguments).
# Resistances stay the platform's: the sum of a net's resistances mixes its
# vias with its wires, which a fit on lengths alone cannot separate. Via
# resistances are the technology LEF's, as the extraction takes them.
#
# The check fails on a missing or empty file, an unreadable line, a layer
# with too little wire to fit, or a fit outside 0.05 to 0.5 fF/um.

import argparse
import csv
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_WIRE_UM = 20.0
MIN_LAYER_UM = 10000.0

# The platform's resistances in kohm/um, which the flow keeps
PLATFORM_RES = {"Metal1": 8.54576e-03, "Metal2": 2.53519e-03, "Metal3": 1.54329e-03,
                "Metal4": 6.31424e-04, "Metal5": 6.84051e-04}
PLATFORM_WIRE_RES = {"signal": 2.07259e-03, "clock": 2.48603e-03}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("run")
    parser.add_argument("commit")
    parser.add_argument("output")
    parser.add_argument("--scale-slow", type=float, required=True)
    parser.add_argument("--scale-fast", type=float, required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    rows = []
    with open(args.csv, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                lengths = [float(row[layer]) for layer in LAYERS]
                rows.append((row["type"], float(row["cap_pf"]), lengths))
            except (KeyError, ValueError):
                raise SystemExit(f"correlate_rc: unreadable line in {args.csv}: {row}")
    if not rows:
        raise SystemExit(f"correlate_rc: {args.csv} holds no nets")

    fits = {}
    means = {}
    for kind in ("signal", "clock"):
        chosen = [(cap, lengths) for kind_, cap, lengths in rows if kind_ == kind and sum(lengths) > MIN_WIRE_UM]
        if not chosen:
            raise SystemExit(f"correlate_rc: no {kind} net with {MIN_WIRE_UM} um of wire")
        lengths = np.array([item[1] for item in chosen])
        caps = np.array([item[0] for item in chosen])
        means[kind] = caps.sum() / lengths.sum() * 1e3
        if kind == "signal":
            for index, layer in enumerate(LAYERS):
                if lengths[:, index].sum() < MIN_LAYER_UM:
                    raise SystemExit(f"correlate_rc: {layer} holds {lengths[:, index].sum():.0f} um of "
                                     f"signal wire, under {MIN_LAYER_UM:.0f}")
            solution = np.linalg.lstsq(lengths, caps, rcond=None)[0] * 1e3
            error = np.abs(lengths @ (solution / 1e3) - caps) / caps
            fits = dict(zip(LAYERS, solution))
            print(f"fit on {len(chosen)} signal nets, median error {100 * np.median(error):.1f}%")
        print(f"{kind}: {len(chosen)} nets, {lengths.sum() / 1e3:.0f} mm, mean {means[kind]:.4f} fF/um")
    for layer, value in fits.items():
        print(f"{layer}: {value:.4f} fF/um")
        if not 0.05 <= value <= 0.5:
            raise SystemExit(f"correlate_rc: {layer} fitted to {value:.4f} fF/um, outside 0.05 to 0.5")

    # Each cut layer's RESISTANCE in the technology LEF, in ohms a cut
    vias = []
    layer, cut = None, False
    with open(args.tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer, cut = words[1], False
            elif len(words) >= 2 and words[0] == "TYPE":
                cut = words[1] == "CUT"
            elif cut and len(words) >= 2 and words[0] == "RESISTANCE":
                vias.append((layer, float(words[1])))
    if not vias:
        raise SystemExit(f"correlate_rc: no cut layer resistance in {args.tech_lef}")
    print("vias: " + ", ".join(f"{name} {ohms} ohms" for name, ohms in vias))

    corners = [("slow", args.scale_slow), ("typ", 1.0), ("fast", args.scale_fast)]
    lines = [
        "# ============================================================================",
        "# set_rc.tcl: wire parasitics of the flow's estimates, per corner",
        "# ============================================================================",
        "#",
        f"# Generated by scripts/correlate_rc.py from run {args.run} (commit {args.commit}):",
        "# capacitance per um of each layer fitted on the extracted wires of the",
        "# typical corner, scaled by each corner's factor as in the final stage's",
        "# extraction. Resistances are the platform's, vias the technology LEF's.",
        "# Each corner of the session that is listed here gets its values.",
        "# Do not edit; run 'make correlate-rc' on a routed build instead.",
        "",
        "set rc_scale [dict create " + " ".join(f"{c} {v}" for c, v in corners) + "]",
        "foreach rc_corner $::env(CORNERS) {",
        "    if {![dict exists $rc_scale $rc_corner]} {",
        "        utl::error FLW 651 \"set_rc.tcl has no values for corner $rc_corner.\"",
        "    }",
        "    set scale [dict get $rc_scale $rc_corner]",
        f"    set_layer_rc -corner $rc_corner -layer Metal1 -resistance {PLATFORM_RES['Metal1']:.5e} -capacitance 1e-10",
    ]
    for layer in LAYERS:
        lines.append(f"    set_layer_rc -corner $rc_corner -layer {layer} -resistance {PLATFORM_RES[layer]:.5e} "
                     f"-capacitance [expr {{{fits[layer] * 1e-3:.5e} * $scale}}]")
    for kind in ("signal", "clock"):
        lines.append(f"    set_wire_rc -corner $rc_corner -{kind} -resistance {PLATFORM_WIRE_RES[kind]:.5e} "
                     f"-capacitance [expr {{{means[kind] * 1e-3:.5e} * $scale}}]")
    for name, ohms in vias:
        lines.append(f"    set_layer_rc -corner $rc_corner -via {name} -resistance {ohms * 1e-3:.5e}")
    lines.append("}")
    lines.append("")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"correlate_rc: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
