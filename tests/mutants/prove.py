#!/usr/bin/env python3
"""Mutant proofs"""

import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WRAPPERS = {"rtl/mre_clock_gate.sv", "rtl/mre_ram_256x64.sv", "rtl/mre_ram_256x128.sv",
            "rtl/mre_ram_64x256.sv", "rtl/mre_regfile_64x64.sv"}
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$anyinit"}

# Each mutant's change to the RTL, as sign-off's mutant table describes it
EDITS = {
    "14": ("rtl/mre_control_sequencer.sv",
           "        req_table = TABLE_GROUP;\n        req_addr  = '0;",
           "        req_table = TABLE_GROUP;\n        req_addr  = 11'h010;"),
    "23": ("rtl/mre_control_sequencer.sv",
           "        req_addr  = '0;\n      end\n    endcase",
           "        req_addr  = '0;\n      end\n    endcase\n    if (req_region == 3'd6) begin\n"
           "      req_table = TABLE_NODE;\n    end"),
    "30": ("rtl/mre_slot_tracker.sv",
           "allocated[s] <= (allocated[s] | (alloc_valid & (alloc_slot == SLOT_W'(s)))) & ~pick[s];",
           "allocated[s] <= (allocated[s] | 1'b1) & ~pick[s];"),
    "96": ("rtl/mre_editor.sv",
           "assign prof_ce   = copy_issue | pq_take;",
           "assign prof_ce   = copy_issue | 1'b1;"),
    # Mutants that the bench catches, for the bad cases
    "104": ("rtl/mre_control_sequencer.sv",
            "assign cq_write    = state == WRITE;",
            "assign cq_write    = ~(state == WRITE);"),
    "18": ("rtl/mre_slot_tracker.sv",
           "minus_dec[s]  = dec_count & {2{dec_valid & (dec_slot == SLOT_W'(s))}};",
           "minus_dec[s]  = dec_count & {2{dec_valid & 1'b1}};"),
    "6": ("rtl/mre_editor.sv",
          "assign read_ipv4_tagged   = hdr_rdata[135:128] == 8'h08",
          "assign read_ipv4_tagged   = hdr_rdata[135:128] == 8'h0a"),
}

# Faults put into the RTL for the bad cases of the proofs that carry no mutant
FAULTS = {
    "request": ("rtl/mre_ahb_slave.sv",
                "if (state == IDLE && transfer && core_access) begin",
                "if (transfer && core_access) begin"),
    "walker": ("rtl/mre_walker.sv",
               "assign node_addr  = ctl_node ? cq_addr[7:0] : chosen_node[7:0];",
               "assign node_addr  = (cq_table == TABLE_NODE) ? cq_addr[7:0] : chosen_node[7:0];"),
    "editor": ("rtl/mre_editor.sv",
               "assign prof_we   = pq_take & pq_write;",
               "assign prof_we   = pq_write;"),
    "lifecycle": ("rtl/mre_slot_tracker.sv",
                  "eligible[s] = allocated[s] & walk_done[s] & written[s] & (in_flight[s] == '0);",
                  "eligible[s] = allocated[s] & walk_done[s] & (in_flight[s] == '0);"),
}

# Proof cuts. A proof with a mutant compares the RTL as it is (gold) with a mutated copy (gate).
PROOFS = {
    "request": dict(harness="request_legal.sv", mutant=None, bad="request", engine="abc pdr"),
    "sequencer-14": dict(harness="sequencer_miter.sv", mutant="14", bad="104", engine="abc pdr", miter=True,
                         differ=[r"\.cmd_table$", r"\.cmd_addr$"]),
    "sequencer-23": dict(harness="sequencer_miter.sv", mutant="23", bad="104", engine="abc pdr", miter=True,
                         differ=[r"\.cmd_table$", r"\.cmd_addr$"]),
    "walker": dict(harness="walker_lemma.sv", mutant=None, bad="walker", engine="abc pdr", miter=True),
    "editor": dict(harness="editor_lemma.sv", mutant=None, bad="editor", engine="smtbmc z3", depth=2, miter=True),
    "lifecycle": dict(harness="slot_lifecycle.sv", mutant=None, bad="lifecycle", engine="abc pdr"),
    "tracker-30": dict(harness="tracker_miter.sv", mutant="30", bad="18", engine="abc pdr", miter=True,
                       differ=[r"\.allocated$"]),
    "profile-96": dict(harness="profile_miter.sv", mutant="96", bad="6", engine="smtbmc z3", depth=3, miter=True,
                       differ=[r"\.cap_profile$"], own_boxes=["u_prof"],
                       drive={"gold_editor.u_prof.u_source": "profile_gold_rdata",
                              "gate_editor.u_prof.u_source": "profile_gate_rdata"}),
}

# Each mutant as sign-off's draw describes it, after its file and line. The proofs hold only for
# these changes, so a draw that gives one of these numbers to another change stops the run.
DRAWN = {
    "14": "bit 4 of a constant inverted in 'REGION_PROF: begin', in the logic of u_control.u_sequencer.req_addr "
          "(Yosys's $pmux, pin A, bit 4 of 11)",
    "23": "u_control.u_slave.req_region[2] stuck at 0 in 'REGION_NODE: begin', in the logic of "
          "u_control.u_sequencer.req_table (Yosys's $eq, pin A, bit 2 of 3)",
    "30": "'alloc_valid & (alloc_slot == SLOT_W'(s))' stuck at 1 in 'allocated[s] | (alloc_valid & "
          "(alloc_slot == SLOT_W'(s)))', in the logic of u_slot_tracker.allocated",
    "96": "u_editor.pq_take stuck at 1 in 'copy_issue | pq_take', in the logic of u_editor.prof_ce",
    "104": "u_control.u_sequencer.cq_write inverted",
    "18": "'dec_slot == SLOT_W'(s)' stuck at 1, in the logic of u_slot_tracker.minus_dec",
    "6": "bit 1 of a constant inverted in 'hdr_rdata[135:128] == 8'h08', in the logic of u_editor.read_ipv4_tagged "
         "(Yosys's $eq, pin B, bit 1 of 4)",
}

# Proofs that decide each mutant
MUTANTS = {
    "14": ["request", "sequencer-14", "walker", "editor"],
    "23": ["request", "sequencer-23", "walker", "editor"],
    "30": ["lifecycle", "tracker-30"],
    "96": ["profile-96"],
}


DESIGN = ROOT / "design.json"
RTL = "the committed RTL"


def rtl_files():
    """RTL files of the design file, without the wrappers, which the proof models replace"""
    paths = [ROOT / name for name in json.loads(DESIGN.read_text())["files"]]
    return [path for path in paths if str(path.relative_to(DESIGN.parent)) not in WRAPPERS]


def same_file(drawn, name):
    """True when a draw's file is the design's file `name`, which is relative to the design file's folder.
    A draw names the files of a copy under build/ by their resolved path."""
    return drawn is not None and (ROOT / drawn).resolve() == (DESIGN.parent / name).resolve()


def rtl_name():
    """Name the RTL of the design file: the committed RTL, or a patched copy by its folder."""
    if DESIGN.resolve() == (ROOT / "design.json").resolve():
        return "the committed RTL"
    folder = DESIGN.parent
    if folder.is_relative_to(ROOT):
        folder = folder.relative_to(ROOT)
    return f"the copy in {folder}"


def report(message):
    print(message, flush=True)


def copy_rtl(folder, edit, prefix):
    """Copy the RTL and the proof models, apply one edit, and prefix every module and package name."""
    folder.mkdir(parents=True, exist_ok=True)
    sources = rtl_files() + [HERE / "models.sv"]
    copies = []
    for source in sources:
        text = source.read_text()
        relative = source.name if source.parent == HERE else str(source.relative_to(DESIGN.parent))
        if edit and relative == edit[0]:
            count = text.count(edit[1])
            if count != 1:
                raise SystemExit(f"prove: FAIL the edit of {edit[0]} matches {count} places, not one")
            text = text.replace(edit[1], edit[2])
        if prefix:
            text = re.sub(r"\b(?=mre_|mre\b|proof_source\b)", prefix, text)
        target = folder / source.name
        target.write_text(text)
        copies.append(target)
    if edit and not any(copy.name == Path(edit[0]).name for copy in copies):
        raise SystemExit(f"prove: FAIL {edit[0]} is not in the RTL file list")
    return copies


def harness_properties(harness):
    text = harness.read_text()
    asserts = sorted(set(re.findall(r"\blogic\s+(assert_\w+)", text)))
    assumes = sorted(set(re.findall(r"\blogic\s+(assume_\w+)", text)))
    return asserts, assumes


def build_model(name, proof, work, gold_edit, gate_edit):
    harness = HERE / proof["harness"]
    top = harness.stem
    gold_files = copy_rtl(work / "gold", gold_edit, "")
    files = [str(path) for path in gold_files]
    if proof["mutant"]:
        gate_files = copy_rtl(work / "gate", gate_edit, "gate_")
        files += [str(path) for path in gate_files]
    files.append(str(harness))

    asserts, assumes = harness_properties(harness)
    if not asserts:
        raise SystemExit(f"prove: FAIL {harness.name} declares no assert_ wire")
    sources = "proof_source gate_proof_source" if proof["mutant"] else "proof_source"
    script = [
        f"read_slang --top {top} --ignore-assertions " + " ".join(files),
        "proc",
        "chtype -set $anyseq " + " ".join(f"t:{source}" for source in sources.split()),
        "delete " + " ".join(f"={source}" for source in sources.split()),
    ]
    script += [f"setattr -set keep 1 w:{wire}" for wire in asserts + assumes]
    # Turn clock gates into enables before any synchronous reset is found, because a reset found first
    # would act without its gated edge. Keep flops with unknown start values apart.
    script += [
        "setattr -set keep 1 w:*.box_pins",
        "memory -nomap",
        "memory_map",
        "opt -fast -keepdc -nosdff -nodffe",
        "formalff -declockgate",
        "opt -fast -keepdc",
        "select -assert-none t:$dlatch",
        f"write_rtlil {work}/harness.il",
    ]
    (work / "model.ys").write_text("\n".join(script) + "\n")
    (work / "properties.json").write_text(json.dumps({"assert": asserts, "assume": assumes}))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "model.log"), "-s", str(work / "model.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"prove: FAIL {name}: the model did not build, see {work}/model.log")
    return top


def sig_bits(spec, widths):
    """Expand an RTLIL signal into (wire, bit) pairs, with None for constant bits."""
    tokens = spec.replace("{", " ").replace("}", " ").split()
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        select = tokens[index + 1] if index + 1 < len(tokens) and tokens[index + 1].startswith("[") else None
        index += 2 if select else 1
        if not token.startswith(("\\", "$")):
            width = int(token.split("'")[0])
            bits = [None] * width + bits
            continue
        if select:
            parts = select.strip("[]").split(":")
            high = int(parts[0])
            low = int(parts[-1])
        else:
            high, low = widths.get(token, 1) - 1, 0
        bits = [(token, bit) for bit in range(high, low - 1, -1)] + bits
    return bits


def read_rtlil(path):
    lines = path.read_text().splitlines()
    widths = {}
    for line in lines:
        if line.startswith("  wire "):
            words = line.split()
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            widths[words[-1]] = width
    flop_bits = set()
    clocks = set()
    cell_type = None
    for line in lines:
        if line.startswith("  cell "):
            cell_type = line.split()[1]
        elif line.startswith("  end"):
            cell_type = None
        elif cell_type in FLOP_TYPES and line.startswith("    connect \\Q "):
            for bit in sig_bits(line[len("    connect \\Q "):], widths):
                if bit:
                    flop_bits.add(bit)
        elif cell_type in FLOP_TYPES and line.startswith("    connect \\CLK "):
            clocks.add(line.split()[2])
    return lines, flop_bits, widths, clocks


def equality_cells(tag, gold, gate, width, kind, enable):
    return [
        f"  wire \\{tag}_y",
        f"  cell $eq \\{tag}_eq",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {{ {' '.join(gold)} }}",
        f"    connect \\B {{ {' '.join(gate)} }}",
        f"    connect \\Y \\{tag}_y",
        "  end",
        f"  cell {kind} \\{tag}_check",
        f"    connect \\A \\{tag}_y",
        f"    connect \\EN {enable}",
        "  end",
    ]


def slices(bits):
    """Write (wire, bit) pairs as RTLIL slices, one for each run of bits of a wire."""
    runs = []
    for wire, bit in bits:
        if runs and runs[-1][0] == wire and runs[-1][2] == bit - 1:
            runs[-1][2] = bit
        else:
            runs.append([wire, bit, bit])
    return [f"{wire} [{high}:{low}]" for wire, low, high in reversed(runs)]


def add_properties(lines, work, claims_only):
    """Turn the harness's assert_ and assume_ wires into checks named after them."""
    properties = json.loads((work / "properties.json").read_text())
    if claims_only:
        properties["assert"] = [wire for wire in properties["assert"] if wire.startswith("assert_claim")]
    if not any(wire.startswith("assert_claim") for wire in properties["assert"]):
        raise SystemExit("prove: FAIL the harness declares no assert_claim wire")
    cells = []
    for kind in ("assert", "assume"):
        for wire in properties[kind]:
            cells += [f"  cell ${kind} \\{wire}_check", f"    connect \\A \\{wire}", "    connect \\EN 1'1", "  end"]
    last_end = max(index for index, line in enumerate(lines) if line == "end")
    lines[last_end:last_end] = cells


def read_sources(lines):
    """Map each free value cell of a box to the signal that it drives."""
    sources = {}
    cell = None
    for line in lines:
        if line.startswith("  cell $anyseq "):
            cell = line.split()[2]
        elif line.startswith("  end"):
            cell = None
        elif cell and line.startswith("    connect \\Y "):
            sources[cell] = line[len("    connect \\Y "):]
    return sources


def remove_cells(lines, names):
    """Delete the named cells, with the attribute lines above each."""
    keep = []
    skipping = False
    for line in lines:
        if line.startswith("  cell ") and line.split()[2] in names:
            skipping = True
            while keep and keep[-1].startswith("  attribute "):
                keep.pop()
            continue
        if skipping:
            if line.startswith("  end"):
                skipping = False
            continue
        keep.append(line)
    lines[:] = keep


def gate_twin(wire):
    """Name the gate copy's twin of a wire in an instance whose name starts with gold, or None."""
    match = re.match(r"\\gold(\w*\..+)$", wire)
    return "\\gate" + match.group(1) if match else None


def tie_copies(lines, widths, flop_bits, proof, hold):
    """Share box outputs, start both copies in one state, and hold the flops that must stay equal."""
    own_boxes = proof.get("own_boxes", [])
    differ = [re.compile(pattern) for pattern in proof.get("differ", [])]

    # Give both copies of each box the same read data, and compare what each copy drives into it
    sources = read_sources(lines)
    connects = []
    dropped = set()
    for cell, output in sources.items():
        match = re.match(r"\\gold(\w*)\.(.+)\.u_source$", cell)
        if not match:
            continue
        twin = gate_twin(cell)
        if twin not in sources:
            raise SystemExit(f"prove: FAIL box {match.group(2)} has no twin in the gate copy")
        if match.group(2) in own_boxes:
            dropped |= {cell, twin}
            continue
        dropped.add(twin)
        connects.append(f"  connect {sources[twin]} {output}")
    remove_cells(lines, dropped)
    pins_gold, pins_gate = [], []
    for wire in sorted(widths):
        match = re.match(r"\\gold(\w*)\.(.+)\.box_pins$", wire)
        if match and match.group(2) not in own_boxes:
            pins_gold.append(wire)
            pins_gate.append(gate_twin(wire))
            if pins_gate[-1] not in widths:
                raise SystemExit(f"prove: FAIL box {match.group(2)} has no twin in the gate copy")

    # Pair each gold flop bit with the gate flop bit of the same name
    pairs = []
    for wire, bit in sorted(flop_bits):
        twin = gate_twin(wire)
        if twin and (twin, bit) in flop_bits:
            pairs.append(((wire, bit), (twin, bit)))
    gold_bits = sum(1 for wire, _ in flop_bits if gate_twin(wire))
    if not pairs:
        raise SystemExit("prove: FAIL no flop of the two copies could be paired")
    for pattern in differ:
        if not any(pattern.search(gold[0]) for gold, _ in pairs):
            raise SystemExit(f"prove: FAIL no flop matches '{pattern.pattern}'")
    held = [(gold, gate) for gold, gate in pairs if not any(pattern.search(gold[0]) for pattern in differ)]

    cells = ["  wire \\first_cycle", "  cell $initstate \\first_cycle_cell", "    connect \\Y \\first_cycle", "  end"]
    cells += equality_cells("same_start", slices([g for g, _ in pairs]), slices([m for _, m in pairs]),
                            len(pairs), "$assume", "\\first_cycle")
    if hold:
        cells += equality_cells("flops_equal", slices([g for g, _ in held]), slices([m for _, m in held]),
                                len(held), "$assert", "1'1")
    if pins_gold:
        width = sum(widths[wire] for wire in pins_gold)
        cells += equality_cells("macro_pins", pins_gold, pins_gate, width, "$assert", "1'1")
    held_note = f"{len(held)} held equal" if hold else "none held equal"
    report(f"  {len(pairs)} of {gold_bits} flop bits paired, {held_note}, "
           f"{len(dropped) - len(own_boxes) * 2} macros shared, {len(pins_gold)} macro pin sets compared")

    for cell, driver in proof.get("drive", {}).items():
        cell, driver = "\\" + cell, "\\" + driver
        if cell not in sources or driver not in widths:
            raise SystemExit(f"prove: FAIL cannot drive {cell} from {driver}")
        connects.append(f"  connect {sources[cell]} {driver}")

    last_end = max(index for index, line in enumerate(lines) if line == "end")
    lines[last_end:last_end] = connects + cells


def run_sby(work, top, engine, mode, depth, timeout):
    config = [
        "[options]",
        f"mode {mode}",
        f"timeout {timeout}",
        f"depth {depth}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_rtlil model.il",
        "setundef -undriven -anyseq",
        f"prep -top {top}",
        "",
        "[files]",
        "model.il",
        "",
    ]
    (work / "proof.sby").write_text("\n".join(config))
    shutil.rmtree(work / "proof", ignore_errors=True)
    with open(work / "sby.log", "w") as log:
        subprocess.run(["sby", "-f", str(work / "proof.sby")], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    failed = None
    for line in (work / "sby.log").read_text().splitlines():
        match = re.search(r"summary: +failed assertion \S+?\.(\w+)_check at *(?:step (\d+))?", line)
        if match:
            failed = f"{match.group(1)} at step {match.group(2) or 0}"
    return status, failed


def prove(name, bad, timeout):
    """Run one proof, or its bad case, and tell whether it ended as it should."""
    proof = PROOFS[name]
    work = WORK / (name + ("-bad" if bad else ""))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()

    # Choose what the gold and gate copies carry
    if proof["mutant"]:
        gold_edit = None
        gate_edit = EDITS[proof["bad"] if bad else proof["mutant"]]
        label = f"mutant {proof['bad'] if bad else proof['mutant']} of {RTL}"
    else:
        gold_edit = FAULTS[proof["bad"]] if bad else None
        gate_edit = None
        label = f"a planted fault in {RTL}" if bad else RTL

    # Build the model
    report(f"{name}: building the model of {label} from {proof['harness']}")
    top = build_model(name, proof, work, gold_edit, gate_edit)
    lines, flop_bits, widths, clocks = read_rtlil(work / "harness.il")
    if sum(1 for line in lines if line.startswith("module ")) != 1:
        raise SystemExit(f"prove: FAIL {name}: the model is not one flat module")

    # Every flop must run on the harness clock, because the solver takes one clock for all
    if len(clocks) != 1 or not any(re.match(rf"  wire .*input \d+ {re.escape(clock)}$", line) for clock in clocks for line in lines):
        raise SystemExit(f"prove: FAIL {name}: flops run on {sorted(clocks)}, not on one input clock")
    if proof.get("miter"):
        tie_copies(lines, widths, flop_bits, proof, hold=not bad)
    add_properties(lines, work, claims_only=bad)
    (work / "model.il").write_text("\n".join(lines) + "\n")

    # Search a bad case by bounded model checking of the same model, so that every failure is a trace from the start
    engine = proof["engine"]
    if bad:
        engine = "abc bmc3" if engine.startswith("abc") else engine
        mode, depth = "bmc", 16
    else:
        mode, depth = "prove", proof.get("depth", 20)
    report(f"{name}: running {engine} ({mode}) on {label}")
    status, failed = run_sby(work, top, engine, mode, depth, timeout)
    seconds = round(time.time() - start)

    # Judge the result
    if bad:
        traced = status == "FAIL" and list((work / "proof").glob("engine_*/trace.vcd"))
        if traced:
            report(f"{name}: FAIL with a counterexample on {label}, {failed}, in {seconds} s, as it should")
        else:
            report(f"{name}: FAIL the bad case on {label} ended {status} without a counterexample, "
                   f"see {work}/sby.log")
        return bool(traced), seconds
    if status == "PASS":
        report(f"{name}: PROVED on {label} in {seconds} s")
    else:
        report(f"{name}: FAIL {status} on {label} after {seconds} s, see {work}/sby.log")
    return status == "PASS", seconds


def read_draw(path):
    """Read the mutant draw of one sign-off run, which must have been made on the RTL of the design file."""
    if not path.exists():
        raise SystemExit(f"prove: FAIL no sign-off report {path}")
    run = json.loads(path.read_text())
    check = run.get("checks", {}).get("mutants", {})
    if check.get("status") not in ("pass", "fail"):
        raise SystemExit(f"prove: FAIL {path} has no mutant check that ran")
    for name in json.loads(DESIGN.read_text())["files"]:
        if run.get("inputs", {}).get(name) != hashlib.sha256((ROOT / name).read_bytes()).hexdigest():
            raise SystemExit(f"prove: FAIL {path} was not made on {RTL}: its {name} differs")

    # Split each change into its file and line, where the draw gives them, and the change itself
    mutants = {}
    with open(path.parent / "mutants" / "mutants.csv", newline="") as table:
        for row in csv.DictReader(table):
            place = re.match(r"(?:(\S+?\.s?v):(\d+): )?(.+)$", row["change"])
            if not place or not row["number"].isdigit():
                raise SystemExit(f"prove: FAIL unread line of mutant {row['number']} in {path.parent}/mutants/mutants.csv")
            mutants[row["number"]] = dict(verdict=row["verdict"], run=row["run"], file=place.group(1),
                                          line=place.group(2), change=place.group(3))
    if not mutants:
        raise SystemExit(f"prove: FAIL no mutant in {path.parent}/mutants/mutants.csv")
    survivors = [number for number, mutant in mutants.items() if mutant["verdict"] == "survived"]
    report(f"prove: {run['name']} draws {len(mutants)} mutants of {RTL} from {path}, "
           f"survivors {' '.join(survivors) or 'none'}")
    return run["name"], mutants


def check_drawn(draws, number, verdicts):
    """Stop unless every draw gives the mutant the change that its edit makes, with one of the verdicts."""
    for config, mutants in draws:
        mutant = mutants.get(number)
        if not mutant:
            raise SystemExit(f"prove: FAIL the draw of {config} has no mutant {number}")
        if not same_file(mutant["file"], EDITS[number][0]) or mutant["change"] != DRAWN[number]:
            raise SystemExit(f"prove: FAIL mutant {number} of {config} is now {mutant['file']}:{mutant['line']}: "
                             f"{mutant['change']}, not the change that its edit makes")
        if mutant["verdict"] not in verdicts:
            raise SystemExit(f"prove: FAIL mutant {number} is {mutant['verdict']} in {config}, not {' or '.join(verdicts)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutant numbers or proof names; by default every survivor of the draws")
    parser.add_argument("--report", required=True, action="append", type=Path,
                        help="report.json of a sign-off run with its mutant check, once for each configuration")
    parser.add_argument("--bad", action="store_true", help="prove a caught mutant or a planted fault, which must fail")
    parser.add_argument("--timeout", type=int, default=420)
    parser.add_argument("--work", default="build/mutants", help="folder of the proof runs")
    parser.add_argument("--design", default="design.json", help="design file whose RTL the draws were made on")
    args = parser.parse_args()
    global WORK, DESIGN, RTL
    WORK = ROOT / args.work
    DESIGN = ROOT / args.design
    if not DESIGN.is_file():
        raise SystemExit(f"prove: FAIL no design file {DESIGN}")
    RTL = rtl_name()
    report(f"prove: proofs on {RTL}, design file {args.design}")

    # Read the draws, which must agree on every mutant because they are made on the same RTL
    draws = [read_draw(path) for path in args.report]
    for number in set().union(*(mutants for _, mutants in draws)):
        places = {(mutants[number]["file"], mutants[number]["change"]) for _, mutants in draws if number in mutants}
        if len(places) != 1 or not all(number in mutants for _, mutants in draws):
            raise SystemExit(f"prove: FAIL the draws differ on mutant {number}")
    survivors = sorted({number for _, mutants in draws for number, mutant in mutants.items()
                        if mutant["verdict"] == "survived"}, key=int)
    if args.names:
        items = args.names
    elif args.bad:
        items = sorted(MUTANTS, key=int)
    else:
        items = survivors

    verdict = 0
    for item in items:
        # A survivor of one configuration that the bench catches in another is decided by that run
        if item in survivors and item not in MUTANTS:
            caught = [(config, mutants[item]["run"]) for config, mutants in draws if mutants[item]["verdict"] == "caught"]
            mutant = draws[0][1][item]
            place = f"{mutant['file']}:{mutant['line']}: {mutant['change']}" if mutant["file"] else mutant["change"]
            if caught and not args.bad:
                runs = ", ".join(f"{config} by {run}" for config, run in caught)
                report(f"mutant {item}: caught on {RTL} in {runs}, no proof needed ({place})")
            else:
                report(f"mutant {item}: FAIL no proof of this survivor of {RTL} ({place})")
                verdict = 1
            continue

        names = MUTANTS.get(item, [item])
        if any(name not in PROOFS for name in names):
            raise SystemExit(f"prove: FAIL unknown proof {item}")
        if item in MUTANTS:
            check_drawn(draws, item, ("survived", "caught", "equivalent"))
        if args.bad:
            for name in names:
                if PROOFS[name]["mutant"]:
                    check_drawn(draws, PROOFS[name]["bad"], ("caught",))
        results = [prove(name, args.bad, args.timeout) for name in names]
        good = all(ok for ok, _ in results)
        seconds = sum(spent for _, spent in results)
        if item in MUTANTS and args.bad:
            outcome = "every bad case fails with a counterexample" if good else "FAIL a bad case was not refuted"
            report(f"mutant {item} bad cases on {RTL}: {outcome} ({seconds} s)")
        elif item in MUTANTS:
            report(f"mutant {item}: {'PROVED' if good else 'FAIL'} on {RTL} by {', '.join(names)} ({seconds} s)")
        if not good:
            verdict = 1
    if not args.names and not args.bad:
        for item in sorted(set(MUTANTS) - set(survivors), key=int):
            report(f"mutant {item}: no draw of {RTL} leaves it alive, so its proofs are not run")
    if not items:
        report(f"prove: no survivor in the draws of {RTL}, nothing to prove")
    sys.exit(verdict)


if __name__ == "__main__":
    main()
