#!/usr/bin/env python3
# Prerequisites of a make target

import argparse
import ast
import importlib.util
import pathlib
import shutil
import sys


# Give the top-level modules that a Python file imports, without the standard library and the project's own
def imports(path, local):
    try:
        tree = ast.parse(path.read_text(), filename=str(path))
    except (OSError, SyntaxError) as error:
        raise RuntimeError(f"{path} could not be read: {error}") from None
    names = set()
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            names.update(alias.name.split(".")[0] for alias in node.names)
        elif isinstance(node, ast.ImportFrom) and node.level == 0 and node.module:
            names.add(node.module.split(".")[0])
    return {name for name in names
            if name not in sys.stdlib_module_names and name not in local}


def python_files(items):
    files = []
    for item in items:
        path = pathlib.Path(item)
        if path.is_dir():
            files += sorted(path.rglob("*.py"))
        elif path.is_file():
            files.append(path)
        else:
            raise RuntimeError(f"{path} does not exist")
    return files


def main():
    parser = argparse.ArgumentParser(description="Checks that the commands, files and Python packages that a "
                                                 "target needs are installed, and lists every one that is not.")
    parser.add_argument("--target", required=True)
    parser.add_argument("--commands", nargs="*", default=[])
    parser.add_argument("--paths", nargs="*", default=[], help="files and folders that must exist")
    parser.add_argument("--python", nargs="*", default=[], help="Python files and folders whose imports are needed")
    parser.add_argument("--requirements", required=True, help="the project's list of Python packages")
    arguments = parser.parse_args()

    missing = []
    for command in arguments.commands:
        if shutil.which(command) is None:
            missing.append(f"command {command}")
    for item in arguments.paths:
        if not pathlib.Path(item).exists():
            missing.append(f"file {item}")

    # Check every package that the target's Python imports
    listed = set()
    requirements = pathlib.Path(arguments.requirements)
    if requirements.is_file():
        for line in requirements.read_text().splitlines():
            name = line.split("#")[0].strip()
            for mark in "<>=!~;[ ":
                name = name.split(mark)[0]
            if name:
                listed.add(name.lower())
    else:
        missing.append(f"file {requirements}")
    packages = set()
    local = {path.stem for folder in ("scripts", "tools", "tests", "model", "tb", "flow")
             for path in pathlib.Path(folder).rglob("*.py")}
    try:
        for path in python_files(arguments.python):
            packages |= imports(path, local)
    except RuntimeError as error:
        missing.append(str(error))
    for package in sorted(packages):
        if importlib.util.find_spec(package) is None:
            missing.append(f"Python package {package} (python3 -m pip install -r {requirements})")
        if package.lower() not in listed:
            missing.append(f"Python package {package} in {requirements}")

    for item in missing:
        print(f"prerequisites: {arguments.target} MISSING {item}")
    if missing:
        print(f"prerequisites: FAIL, {len(missing)} prerequisites of make {arguments.target} are missing")
        return 1
    print(f"prerequisites: {arguments.target} has {len(arguments.commands)} commands, {len(arguments.paths)} files "
          f"and {len(packages)} Python packages ({', '.join(sorted(packages)) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
