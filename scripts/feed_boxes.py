"""Feed boxes for scripts/ir_grid.tcl from the [power] sources of a sign-off configuration."""
import sys
import tomllib

# A point feeds a 1.6 um square around it, the box that the sign-off IR check's script draws.
HALF = 0.8


def main():
    config, out = sys.argv[1], sys.argv[2]
    with open(config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources", {})
    if not sources:
        sys.exit(f"feeds: {config} has no power.sources")
    with open(out, "w") as handle:
        for net, points in sources.items():
            for layer, x, y in points:
                handle.write(f"{net} {layer} {x - HALF:.4f} {y - HALF:.4f} {x + HALF:.4f} {y + HALF:.4f}\n")
            print(f"feeds: {net} {len(points)} points")


if __name__ == "__main__":
    main()
