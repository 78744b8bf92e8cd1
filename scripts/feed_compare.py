"""Compares the feed points written from the grid with those of a sign-off configuration."""
import sys
import tomllib


def main():
    written, config = sys.argv[1], sys.argv[2]
    with open(written, "rb") as handle:
        fresh = tomllib.load(handle)["sources"]
    with open(config, "rb") as handle:
        listed = tomllib.load(handle).get("power", {}).get("sources", {})
    failed = False
    for net in sorted(set(fresh) | set(listed)):
        ours = sorted(tuple(p) for p in fresh.get(net, []))
        theirs = sorted(tuple(p) for p in listed.get(net, []))
        if ours != theirs:
            missing = len(set(ours) - set(theirs))
            extra = len(set(theirs) - set(ours))
            print(f"FAIL feeds {net}: {missing} points of the grid not listed, {extra} listed points not on the grid")
            failed = True
        else:
            print(f"feeds {net}: {len(ours)} points match")
    print("FAIL bump feeds" if failed else "PASS bump feeds")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
