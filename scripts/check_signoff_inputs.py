#!/usr/bin/env python3
"""Checks that a sign-off rule makes every build file its configuration names.

Usage:
  check_signoff_inputs.py [--includes-only] [--build DIR] [-D key=value ...] CONFIG TARGET

CONFIG is a sign-off configuration (signoff/NAME.toml) and TARGET the make
rule that runs it. The script reads CONFIG and the committed files that it
includes, expands its [vars] (with the -D settings of the rule's command
line), and collects every path under build/ that they name. --build gives
make's build folder where it is not build/, and the paths follow it. It then asks make
for the rule's whole prerequisite tree (make -n -B --debug=b TARGET, so the
answer does not depend on what is built already) and fails on each collected
path that the tree does not hold.

A variant run that takes only some checks (--only power,ir) reads the whole
configuration but only some of its files; --includes-only then asks only for
the included files, without which the configuration can't be read at all.

It fails, and never passes, when a configuration can't be read, when a path
holds a wildcard or an unexpanded variable, when make fails or when it lists
no target at all.
"""
import os
import re
import subprocess
import sys
import tomllib


def fail(message):
    print(f"check_signoff_inputs: FAIL: {message}")
    sys.exit(1)


def expand(text, variables, where):
    def one(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return variables[name]
        if name in ("PDK_ROOT", "FLOW_HOME"):
            return match.group(0)
        fail(f"{where}: variable ${name} has no value")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", one, text)


def strings(node):
    if isinstance(node, str):
        yield node
    elif isinstance(node, dict):
        for value in node.values():
            yield from strings(value)
    elif isinstance(node, list):
        for value in node:
            yield from strings(value)


def read_config(path, settings):
    """Returns (build paths named anywhere, build paths of include entries)."""
    named = {}
    included = {}
    seen = set()

    def visit(config_path, variables):
        if config_path in seen:
            return
        seen.add(config_path)
        try:
            with open(config_path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{config_path}: can't be read: {error}")
        if config_path == path:
            variables = {**{k: str(v) for k, v in data.get("vars", {}).items()}, **settings}
        includes = data.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        for entry in includes:
            target = expand(entry, variables, config_path)
            if target.startswith("build/"):
                included[target] = config_path
                named[target] = config_path
            else:
                visit(target, variables)
        for text in strings({k: v for k, v in data.items() if k != "include"}):
            if "build/" not in text:
                continue
            target = expand(text, variables, config_path)
            named[target] = config_path
        return variables

    visit(path, {})
    for target, where in named.items():
        if not target.startswith("build/"):
            fail(f"{where}: '{target}' names build/ but not as a path from the project's root")
        if any(c in target for c in "*?[$"):
            fail(f"{where}: '{target}' holds a wildcard or a variable, which this check can't follow")
    return named, included


def prerequisite_tree(target, build):
    command = ["make", "-n", "-B", "--debug=b", f"BUILD={build}", target]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        print(result.stderr[-2000:])
        fail(f"'{' '.join(command)}' ended with {result.returncode}")
    made = set(re.findall(r"Must remake target '([^']*)'", result.stdout))
    if target not in made:
        fail(f"make lists no remake of {target} itself; its output can't be read")
    if build != "build":
        made = {("build" + path[len(build):]) if path.startswith(build + "/") else path for path in made}
    return made


def main(argv):
    includes_only = False
    build = "build"
    settings = {}
    args = []
    i = 0
    while i < len(argv):
        if argv[i] == "--includes-only":
            includes_only = True
        elif argv[i] == "--build" and i + 1 < len(argv):
            build = argv[i + 1].rstrip("/")
            i += 1
        elif argv[i] == "-D" and i + 1 < len(argv):
            key, _, value = argv[i + 1].partition("=")
            if not key or not _:
                fail(f"-D {argv[i + 1]}: expected key=value")
            settings[key] = value
            i += 1
        else:
            args.append(argv[i])
        i += 1
    if len(args) != 2:
        fail("usage: check_signoff_inputs.py [--includes-only] [--build DIR] [-D key=value ...] CONFIG TARGET")
    config, target = args
    named, included = read_config(config, settings)
    wanted = included if includes_only else named
    if not wanted:
        fail(f"{config} names no file under build/; nothing to check is not a pass")
    made = prerequisite_tree(target, build)
    missing = sorted(path for path in wanted if path not in made)
    label = f"{config}{''.join(f' -D {k}={v}' for k, v in settings.items())} by {target}"
    for path in missing:
        print(f"check_signoff_inputs: {label}: {path} (named in {wanted[path]}) is not made by the rule")
    if missing:
        fail(f"{label}: {len(missing)} of {len(wanted)} files are not made by the rule")
    print(f"check_signoff_inputs: PASS: {label}: all {len(wanted)} "
          f"{'included ' if includes_only else ''}files under build/ are made by the rule")


if __name__ == "__main__":
    main(sys.argv[1:])
