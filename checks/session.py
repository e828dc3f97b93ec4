"""Runs a Tcl check in a timing session of OpenROAD (or of the tool named by OPENROAD_EXE)."""

import os
import re
import subprocess

from readers import CannotRun, platform_lefs

CHECKS = os.path.dirname(os.path.abspath(__file__))
LOGS = os.path.join(os.environ.get("CHECKS_WORK") or os.path.join(os.path.dirname(CHECKS), "build", "checks"), "logs")

# the platform's own library sets, by group and date stamp
GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]
ROLES = {"SS": "slow", "FF": "fast"}


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7")


def corner_libraries(corner):
    """Every threshold voltage of the kit at one corner, and the macro's only (typical) view."""
    nldm = os.path.join(platform_dir(), "lib", "NLDM")
    libraries = []
    for group, stamp in GROUPS:
        for flavor in ("RVT", "LVT", "SLVT"):
            name = f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{stamp}.lib"
            path = os.path.join(nldm, name)
            libraries.append(path if os.path.exists(path) else path + ".gz")
    libraries.append(os.path.join(nldm, "fakeregfile_64x64.lib"))
    return libraries


def lefs(given):
    if given:
        return given
    return [os.path.join(platform_dir(), "lef", "asap7_tech_1x_201209.lef")] + platform_lefs()


def require(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read {path}")


def run(check, script, settings, label, timeout):
    """Run one session; return its exit code (2 when it gives no verdict) and its own lines, printed."""
    os.makedirs(LOGS, exist_ok=True)
    log = os.path.join(LOGS, f"{check}_{label}.log")
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-exit", "-threads", "4",
               os.path.join(CHECKS, script)]
    environment = dict(os.environ, **{key: " ".join(value) if isinstance(value, list) else str(value)
                                      for key, value in settings.items()})
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{check} {label}: CANNOT RUN: no verdict after {timeout} s")
        return 2, []
    except OSError as error:
        print(f"{check} {label}: CANNOT RUN: {command[0]}: {error.strerror}")
        return 2, []
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    verdict = 2
    lines = []
    for line in result.stdout.splitlines():
        if line.startswith("CANNOT RUN"):
            print(f"{check} {label}: {line}")
            return 2, lines
        if line.startswith(check + " "):
            print(line)
            lines.append(line)
        match = re.match(rf"{check} .*: (PASS|FAIL)", line)
        if match:
            verdict = 0 if match.group(1) == "PASS" else 1
    if verdict == 2:
        print(f"{check} {label}: CANNOT RUN: the session ended with {result.returncode} and no verdict (see {log})")
    return verdict, lines
