#!/usr/bin/env python3
# ============================================================================
# config_modes.py : modes and their SDC files of a sign-off configuration
# ============================================================================

import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class ConfigError(Exception):
    pass


def read_modes(config, seen=()):
    """Modes of a configuration and of the files it includes, in reading order."""
    path = Path(config)
    if not path.is_absolute():
        path = ROOT / path
    if path.resolve() in seen:
        raise ConfigError(f"{config} includes itself")
    try:
        with open(path, "rb") as handle:
            text = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"cannot read {config}: {error}")

    # Included files add up, as sign-off reads them
    included = text.get("include", [])
    modes = []
    for name in [included] if isinstance(included, str) else included:
        modes += read_modes(name, seen + (path.resolve(),))

    for mode in text.get("mode", []):
        name, files = mode.get("name"), mode.get("sdc")
        if not isinstance(name, str) or not isinstance(files, list) or not files:
            raise ConfigError(f"{config}: mode {name!r} names no SDC files")
        modes.append((name, files))
    return modes


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: config_modes.py CONFIG [MODE]")
    try:
        modes = read_modes(sys.argv[1])
    except ConfigError as error:
        sys.exit(f"CONFIG FAIL: {error}")
    if not modes:
        sys.exit(f"CONFIG FAIL: {sys.argv[1]} names no mode")
    names = [name for name, _ in modes]
    if len(set(names)) != len(names):
        sys.exit(f"CONFIG FAIL: {sys.argv[1]} names a mode twice ({', '.join(names)})")

    if len(sys.argv) == 2:
        print("\n".join(names))
        return
    files = dict(modes).get(sys.argv[2])
    if files is None:
        sys.exit(f"CONFIG FAIL: {sys.argv[1]} has no mode {sys.argv[2]}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
