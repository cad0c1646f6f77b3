#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_settings.py: no recipe of a level reads a variable without an
# assignment
#
# Make expands a variable that nothing assigns to an empty word, without an
# error, so a setting lost from a settings file silently changes what a
# recipe does. This check asks make itself: every target of the project's
# Makefile, for the level given, is expanded with every recipe forced and
# none run (-n -B with a shell that does nothing), and make's own
# undefined-variable warnings are read. The layout flow's makefile reads the
# level's flow settings the same way; its warnings count where they point
# into the project's own files or name a variable that a project makefile
# reads, since a setting of the project may be expanded in the flow's own
# makefile. Any such warning, an unread warning or a failing make fails the
# check.
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

WARNING = re.compile(r"^(?P<file>[^:\s]+):(?P<line>\d+): warning: undefined variable '(?P<name>[^']*)'$")
# Targets that make itself defines, and the check's own, which are not
# recipes of the build
SKIPPED = {".PHONY", ".SUFFIXES", ".DEFAULT", ".PRECIOUS", ".INTERMEDIATE", ".SECONDARY",
           ".DELETE_ON_ERROR", ".NOTPARALLEL", ".ONESHELL", ".EXPORT_ALL_VARIABLES",
           "FORCE", "check-settings"}


def clean_environment():
    """The environment of a clean checkout: what the caller's make passed
    down, and any setting exported in the caller's shell, is left out, so
    that it cannot stand in for an assignment."""
    keep = ("PATH", "HOME", "LANG", "LC_ALL", "TMPDIR", "USER")
    return {name: os.environ[name] for name in keep if name in os.environ}


def run(command, cwd):
    return subprocess.run(command, cwd=cwd, env=clean_environment(), capture_output=True, text=True)


def makefile_targets(project, level):
    """Every target that the project's makefiles define for the level,
    read from make's database."""
    result = run(["make", "-pRrq", "SHELL=/bin/true", *level], project)
    if result.returncode not in (0, 1):
        sys.exit(f"check_settings: make could not print its database:\n{result.stderr[-2000:]}")
    targets, in_files = [], False
    for line in result.stdout.splitlines():
        if line.startswith("# Files"):
            in_files = True
        elif line.startswith("# files hash-table stats") or line.startswith("# Finished Make data base"):
            in_files = False
        elif in_files and re.match(r"^[^#\s][^=]*?:(?!=)", line):
            name = line.split(":", 1)[0].strip()
            if name and name not in SKIPPED and not name.endswith(".mk") and name != "Makefile":
                targets.append(name)
    if not targets:
        sys.exit("check_settings: no target read from make's database")
    return sorted(set(targets))


REFERENCE = re.compile(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]")


def project_names(project):
    """Every variable that a makefile of the project reads."""
    names = set()
    for path in [project / "Makefile", *project.glob("*.mk"), *project.glob("flow/*.mk"),
                 *project.glob("tools/*.mk")]:
        names |= set(REFERENCE.findall(path.read_text()))
    return names


def warnings_of(stderr, project, own_only, names=frozenset()):
    found, unread = [], []
    for line in stderr.splitlines():
        match = WARNING.match(line)
        if match:
            path = Path(match["file"])
            path = path if path.is_absolute() else project / path
            if own_only and project not in path.resolve().parents and match["name"] not in names:
                continue
            found.append((str(path.resolve().relative_to(project)) if project in path.resolve().parents
                          else str(path), int(match["line"]), match["name"]))
        elif "warning:" in line and "undefined variable" in line:
            unread.append(line)
    return found, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", type=Path, default=Path.cwd())
    parser.add_argument("--level", default="", help="make assignments that select the level")
    parser.add_argument("--layout", action="append", default=[],
                        help="a make command of the layout flow of the level; may be given again")
    parser.add_argument("--layout-targets", action="append", default=[],
                        help="the targets of the --layout of the same place")
    options = parser.parse_args()
    project = options.project.resolve()
    level = shlex.split(options.level)

    failures = []
    targets = makefile_targets(project, level)
    result = run(["make", "-n", "-B", "-k", "SHELL=/bin/true", "--warn-undefined-variables",
                  "--no-print-directory", *level, *targets], project)
    if result.returncode != 0:
        failures.append(f"make stopped while expanding the recipes (exit {result.returncode}): "
                        + " | ".join(result.stderr.strip().splitlines()[-3:]))
    found, unread = warnings_of(result.stderr, project, own_only=False)
    print(f"check_settings: {len(targets)} targets of the Makefile expanded for "
          f"{options.level or 'the default level'}")

    if len(options.layout_targets) != len(options.layout):
        sys.exit("check_settings: give each --layout its --layout-targets")
    for layout_command, layout_targets in zip(options.layout, options.layout_targets):
        command = shlex.split(layout_command)
        layout = run([*command, "-n", "-B", "SHELL=/bin/true", "--warn-undefined-variables",
                      *shlex.split(layout_targets)], project)
        if layout.returncode != 0:
            failures.append(f"the layout flow's make stopped on '{layout_targets}' (exit {layout.returncode}): "
                            + " | ".join(layout.stderr.strip().splitlines()[-3:]))
        own, own_unread = warnings_of(layout.stderr, project, own_only=True, names=project_names(project))
        found += own
        unread += [line for line in own_unread if str(project) in line]
        variant = next((word for word in command if word.startswith("FLOW_VARIANT=")), "FLOW_VARIANT=?")
        print(f"check_settings: the layout flow ({variant}) expanded through '{layout_targets}'")

    places = {}
    for path, line, name in sorted(set(found)):
        places.setdefault(name, []).append(f"{path}:{line}")
    for name, where in sorted(places.items()):
        more = f" and {len(where) - 1} more places" if len(where) > 1 else ""
        failures.append(f"'{name}' is read and nothing assigns it: {where[0]}{more}")
    for line in unread:
        failures.append(f"unread warning: {line}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print("PASS  every variable that a recipe reads is assigned")


if __name__ == "__main__":
    main()
