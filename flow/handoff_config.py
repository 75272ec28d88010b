import sys
import tomllib
from pathlib import Path


def read(path, seen):
    path = Path(path)
    if path.resolve() in seen:
        return {}
    seen.add(path.resolve())
    config = tomllib.loads(path.read_text())
    included = config.pop("include", [])
    limits, others = [], []
    for other in [included] if isinstance(included, str) else included:
        (limits if other.endswith(".limits.toml") else others).append(read(other, seen))

    # The sign-off binds the first entry that matches, with the specification's files first.
    merged = {}
    for part in limits + others + [config]:
        for key, value in part.items():
            if key == "timing":
                for table, entries in value.items():
                    timing = merged.setdefault("timing", {})
                    timing[table] = timing.get(table, []) + entries if isinstance(entries, list) else entries
            elif isinstance(value, list) and key in merged:
                merged[key] = merged[key] + value
            else:
                merged.setdefault(key, value)
    return merged


def words(value):
    if isinstance(value, list):
        return "{" + " ".join(words(one) for one in value) + "}"
    text = str(value)
    return "{" + text + "}" if not text or any(mark in text for mark in " []{}$\"\\;") else text


def main():
    config = read(sys.argv[1], set())
    timing = config.get("timing", {})
    if not config.get("mode"):
        sys.exit(f"{sys.argv[1]}: no [[mode]] entry")

    lines = ["set signoff_modes {}", "set signoff_clocks {}", "set signoff_ports {}"]
    for mode in config["mode"]:
        lines.append(f"dict set signoff_modes {words(mode['name'])} {words(mode['sdc'])}")
    for entry in timing.get("clock", []):
        lines.append(f"lappend signoff_clocks {words([item for pair in entry.items() for item in pair])}")
    for entry in timing.get("port", []):
        lines.append(f"lappend signoff_ports {words([item for pair in entry.items() for item in pair])}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
