#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

CELL_MODEL = "tests/formal/sg13g2_slgcp_1.sv"


def read_case(path):
    with open(path, "rb") as handle:
        case = tomllib.load(handle)
    for key in ("top", "sources", "edit"):
        if key not in case:
            sys.exit(f"{path}: no '{key}'")
    # A source may name a file that the caller writes into its build folder, as $MUTANT_DIR/...
    for source in case["sources"]:
        if "$" in os.path.expandvars(source):
            sys.exit(f"{path}: {source} names an environment variable that is not set")
    case["sources"] = [os.path.expandvars(source) for source in case["sources"]]
    return case


def mutate(case, out):
    """Copy the changed file, and the top's file where it is another, with their modules renamed."""
    edit = case["edit"]
    texts = {edit["file"]: pathlib.Path(edit["file"]).read_text()}
    found = texts[edit["file"]].count(edit["find"])
    if found != 1:
        sys.exit(f"{edit['file']}: the text to change is found {found} times")
    texts[edit["file"]] = texts[edit["file"]].replace(edit["find"], edit["replace"])
    top_file = case.get("top_file", edit["file"])
    texts.setdefault(top_file, pathlib.Path(top_file).read_text())

    names = [name for text in texts.values() for name in re.findall(r"^module\s+(\w+)", text, re.M)]
    if case["top"] not in names:
        sys.exit(f"module {case['top']} is not in {top_file}")
    copy = "\n".join(texts.values())
    for name in names:
        copy = re.sub(rf"^module\s+{name}\b", f"module {name}_mutant", copy, flags=re.M)
        copy = re.sub(rf"^(\s+){name}(?=\s+(#|\w+\s*\())", rf"\1{name}_mutant", copy, flags=re.M)
    path = out / "mutant.sv"
    path.write_text(copy)
    return path


def expose(module, names):
    return "".join(f"; expose {module}/w:{name}" for name in names)


def read_ports(case, out):
    """Ports of the original unit, as Yosys elaborates them, and the widths of the exposed signals."""
    sources = [CELL_MODEL] + case["sources"]
    names = case.get("expose", [])
    script = (f"read_slang -D FUNCTIONAL --top {case['top']} {' '.join(sources)}; write_json {out / 'ports.json'}"
              f"{expose(case['top'], names)}; write_json {out / 'exposed.json'}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
    module = json.loads((out / "ports.json").read_text())["modules"][case["top"]]
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    widened = json.loads((out / "exposed.json").read_text())["modules"][case["top"]]["ports"]
    for name in names:
        if name in module["ports"] or name not in widened:
            sys.exit(f"expose names {name}, which is a port or no signal of {case['top']}")
    return ports, [(name, len(widened[name]["bits"])) for name in names]


def environment(clock, reset, steady):
    """Inputs come from flops of the same clock, so they change only after a rising edge.
    The reset is asserted at any time and released on an edge, as by a reset synchronizer."""
    lines = ["  logic started = 1'b0;", ""]
    lines.append("  always @($global_clock) begin")
    lines.append("    started <= 1'b1;")
    lines.append("    if (!started) begin")
    lines.append(f"      assume (!{reset});")
    lines.append(f"    end else if (!$rose({clock})) begin")
    lines.append(f"      assume ($stable({reset}) || !{reset});")
    for name in steady:
        lines.append(f"      assume ($stable({name}));")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    return lines


def constraints(case):
    """A checker of the inputs that holds by the specification, with assumptions only."""
    if "constraints" not in case:
        return []
    return [f"  {case['constraints']['module']} u_constraints (.*);", ""]


def write_lemma(case, ports, exposed, out):
    """The original unit alone, with the lemma's own checker on its ports and exposed signals."""
    clock = case.get("clock", "clk")
    reset = case.get("reset", "rst_n")
    held = case.get("held", {})
    inputs = [(name, width) for name, direction, width in ports if direction == "input" and name not in held]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]

    lines = ["module proof_lemma ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    for name, width in outputs + exposed:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append("")
    pins = [f"    .{name} ({name})" for name, _ in inputs + outputs + exposed]
    pins += [f"    .{name} ({value})" for name, value in held.items()]
    lines.append(f"  {case['top']} u_original (")
    lines.append(",\n".join(pins))
    lines.append("  );")
    lines.append("")
    lines.append(f"  {case['lemma']['module']} u_lemma (.*);")
    lines.append("")
    lines += environment(clock, reset, [name for name, _ in inputs if name not in (clock, reset)])
    lines += constraints(case)
    lines.append("endmodule")
    path = out / "lemma.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_miter(case, ports, exposed, out):
    """Both copies on the same inputs, each output compared in every step or under its condition."""
    clock = case.get("clock", "clk")
    reset = case.get("reset", "rst_n")
    held = case.get("held", {})
    when = case.get("compare_when", {})
    inputs = [(name, width) for name, direction, width in ports if direction == "input" and name not in held]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    for name in when:
        if name not in dict(outputs):
            sys.exit(f"compare_when names {name}, which is no output of {case['top']}")

    lines = ["module proof_miter ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    for name, width in outputs + exposed:
        lines.append(f"  logic [{width - 1}:0] original_{name};")
        lines.append(f"  logic [{width - 1}:0] mutant_{name};")
    lines.append("")

    for copy, module in (("original", case["top"]), ("mutant", case["top"] + "_mutant")):
        pins = [f"    .{name} ({name})" for name, _ in inputs]
        pins += [f"    .{name} ({value})" for name, value in held.items()]
        pins += [f"    .{name} ({copy}_{name})" for name, _ in outputs + exposed]
        lines.append(f"  {module} u_{copy} (")
        lines.append(",\n".join(pins))
        lines.append("  );")
        lines.append("")

    lines += environment(clock, reset, [name for name, _ in inputs if name not in (clock, reset)])
    lines += constraints(case)

    # The lemma, proved on the original alone, holds up to the first step in which the copies part
    if "lemma" in case:
        given = case["lemma"]["assume"].replace("@", "original_").replace("%", "mutant_")
        lines.append("  always @(*) begin")
        lines.append(f"    assume ({given});")
        lines.append("  end")
        lines.append("")

    lines.append("  always @(*) begin")
    for name, _ in outputs:
        check = f"original_{name} == mutant_{name}"
        if name in when:
            check = f"!({when[name].replace('@', 'original_')}) || {check}"
        lines.append(f"    assert ({check});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = out / "miter.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_script(case, mutant, miter, out, name="miter"):
    """Both copies for the miter, or the original alone with the lemma's checker."""
    names = case.get("expose", [])
    if "constraints" in case:
        miter = f"{case['constraints']['file']} {miter}"
    if mutant is None:
        sources = [CELL_MODEL] + case["sources"]
        read = [f"read_slang -D FUNCTIONAL --top {case['top']} {' '.join(sources)}{expose(case['top'], names)}",
                f"read_verilog -formal -sv {case['lemma']['file']} {miter}"]
    else:
        sources = [CELL_MODEL] + case["sources"] + [str(mutant)]
        read = [f"read_slang -D FUNCTIONAL --top {case['top']} --top {case['top']}_mutant {' '.join(sources)}"
                f"{expose(case['top'], names)}{expose(case['top'] + '_mutant', names)}",
                f"read_verilog -formal -sv {miter}"]
    script = read + [
        f"prep -top proof_{name}",
        "flatten",
        "memory_map",
        "setundef -zero -init",
        "clk2fflogic",
        "setundef -undriven -anyseq",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "setundef -zero",
        f"write_aiger -zinit {out / (name + '.aig')}",
    ]
    path = out / f"{name}.ys"
    path.write_text("\n".join(script) + "\n")
    return path


def abc(command, out, case):
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    try:
        run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, cwd=out,
                             env=environment, timeout=case.get("timeout", 900) + 300)
        return run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        return "time-out\n"


def decide(aig, out, case):
    """Signal correspondence merges what both copies share and leaves the cone of the change.
    Where its own short model checking runs out, the reduced miter gets a longer one."""
    # The assumptions stay constraints for the first merge, so that it may use a lemma's
    text = abc(f"read_aiger {aig}; scorr -c; fold; dprove -v", out, case)
    if "Networks are UNDECIDED" in text and (out / "sm01.aig").exists():
        text += abc(f"read_aiger {out / 'sm01.aig'}; pdr -v -T {case.get('timeout', 900)}", out, case)
    # A miter that the merge leaves without flops is decided by a combinational check
    if "Networks are equivalent" in text or "Property proved" in text or re.search(r"Running CEC\.\s+UNSATISFIABLE", text):
        return "EQUIVALENT", text
    if "Networks are not equivalent" in text or "was asserted in frame" in text:
        return "DIFFERENT", text
    return "UNDECIDED", text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = read_case(args.case)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    mutant = mutate(case, out)
    ports, exposed = read_ports(case, out)

    # A lemma is proved on the original first, and the miter then assumes it
    if "lemma" in case:
        lemma_out = out / "lemma"
        lemma_out.mkdir(exist_ok=True)
        lemma = write_lemma(case, ports, exposed, lemma_out)
        script = write_script(case, None, lemma, lemma_out, "lemma")
        subprocess.run(["yosys", "-q", "-l", str(lemma_out / "lemma.log"), str(script)], check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        status, text = decide(lemma_out / "lemma.aig", lemma_out, case)
        (lemma_out / "proof.log").write_text(text)
        verdict = {"EQUIVALENT": "PROVED", "DIFFERENT": "FALSE"}.get(status, "UNDECIDED")
        print(f"{pathlib.Path(args.case).stem} lemma: {verdict}")
        if status != "EQUIVALENT":
            print(f"{pathlib.Path(args.case).stem}: UNDECIDED")
            sys.exit(2)

    miter = write_miter(case, ports, exposed, out)
    script = write_script(case, mutant, miter, out)
    subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), str(script)], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    status, text = decide(out / "miter.aig", out, case)
    (out / "proof.log").write_text(text)
    print(f"{pathlib.Path(args.case).stem}: {status}")

    # Only a proof passes. A difference exits 1 and an undecided run 2.
    sys.exit({"EQUIVALENT": 0, "DIFFERENT": 1}.get(status, 2))


if __name__ == "__main__":
    main()
