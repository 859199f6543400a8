#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

KEY = "scan_flush"
CELL_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
FLAVOUR = re.compile(r"_ASAP7_75t_(?:R|L|SL)\b")
SHIFT_PERIOD_NS = 10
CLOCKS = {"clk", "ring_clk"}
HELD_HIGH = {"scan_en", "scan_mode", "rst_n", "ring_rst_n"}


class CheckError(Exception):
    pass


# NETLIST READER
# Enough of structural Verilog for the netlists that OpenROAD writes.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, msb, lsb), msb None for a single bit
        self.order = []
        self.widths = {}     # every declared bus: (msb, lsb)
        self.instances = []  # (master, name, {pin: [bit, ...] msb first})
        self.assigns = []    # (target bit, source bit)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(module, tokens, start):
    """Parse one expression at tokens[start]; return its bits, msb first, and the next index."""
    token = tokens[start]
    if token == "{":
        bits = []
        index = start + 1
        while tokens[index] != "}":
            part, index = bits_of(module, tokens, index)
            bits += part
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        if base != "b":
            value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            digits = format(value, "b")
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits], start + 1
    name = name_of(token)
    if start + 1 < len(tokens) and tokens[start + 1] == "[":
        msb = int(tokens[start + 2])
        if tokens[start + 3] == ":":
            lsb = int(tokens[start + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], start + 6
        return [f"{name}[{msb}]"], start + 4
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], start + 1
    return [name], start + 1


def read_netlist(path, modules):
    tokens = tokens_of(pathlib.Path(path).read_text())
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement, []
        if module is None and words[0] != "module":
            raise CheckError(f"{path}: cannot read '{' '.join(words[:6])}' outside a module")
        if words[0] == "module":
            module = Module(name_of(words[1]))
            module.order = [name_of(word) for word in words[3:-2] if word != ","]
        elif words[0] in ("input", "output", "inout", "wire"):
            msb = lsb = None
            names = words[1:-1]
            if names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                names = names[5:]
            for name in (name_of(word) for word in names if word != ","):
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if words[0] != "wire":
                    module.ports[name] = (words[0], msb, lsb)
        elif words[0] == "assign":
            target, index = bits_of(module, words, 1)
            source, _ = bits_of(module, words, index + 1)
            module.assigns += list(zip(target, source))
        elif module is not None:
            pins = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = name_of(words[index + 1])
                if words[index + 3] == ")":
                    index += 4
                else:
                    pins[pin], index = bits_of(module, words, index + 3)
                    index += 1
                if words[index] == ",":
                    index += 1
            module.instances.append((name_of(words[0]), name_of(words[1]), pins))
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")


def cell_outputs():
    outputs = {}
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
        cell = None
        for line in path.read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
            match = re.match(r"\s*output\s+(.*);", line)
            if match and cell:
                outputs[cell] |= {name.strip() for name in match.group(1).split(",")}
    if not outputs:
        raise CheckError(f"no cell models under {CELL_MODELS}")
    return outputs


# CHAIN TRACE
# Each chain is followed back from its scan output, through buffers,
# inverters and the chains of hardened blocks, to a scan input.
def pin_bits(modules, master, pin, width):
    if master in modules and modules[master].ports[pin][1] is not None:
        _, msb, lsb = modules[master].ports[pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [pin] if width == 1 else [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = {FLAVOUR.sub("_ASAP7_75t_R", cell): pins for cell, pins in outputs.items()}
        self.drivers = {}
        self.memo = {}

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for master, instance, pins in module.instances:
            cell = FLAVOUR.sub("_ASAP7_75t_R", master)
            for pin, bits in pins.items():
                if cell in self.outputs:
                    if pin not in self.outputs[cell]:
                        continue
                elif master in self.modules:
                    if self.modules[master].ports.get(pin, ("input",))[0] != "output":
                        continue
                else:
                    continue
                for pin_bit, net in zip(pin_bits(self.modules, master, pin, len(bits)), bits):
                    drivers.setdefault(net, []).append((master, instance, pin_bit, pins))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source, None, None))
        self.drivers[name] = drivers
        return drivers

    def connection(self, master, pins, pin_bit):
        pin = pin_bit.split("[")[0]
        if pin not in pins:
            return None
        names = pin_bits(self.modules, master, pin, len(pins[pin]))
        return pins[pin][names.index(pin_bit)] if pin_bit in names else None

    def trace(self, name, output_bit):
        """Follow a module's scan output back to its input; return (input bit, flops, inversions)."""
        key = (name, output_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[name]
        drivers = self.driver_map(name)
        net = output_bit
        flops = 0
        inversions = 0
        seen = set()
        while True:
            port = net.split("[")[0]
            if port in module.ports and module.ports[port][0] == "input":
                break
            if net in seen:
                raise CheckError(f"{name} {output_bit}: the chain loops at net {net}")
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                what = "no driver" if not found else f"{len(found)} drivers"
                raise CheckError(f"{name} {output_bit}: net {net} has {what}")
            master, instance, pin_bit, pins = found[0]
            cell = FLAVOUR.sub("", master)
            if master == "assign":
                net = instance
                continue
            if master in self.modules:
                inner, inner_flops, inner_inversions = self.trace(master, pin_bit)
                net = self.connection(master, pins, inner)
                flops += inner_flops
                inversions += inner_inversions
            elif re.match(r"SDFHx\d$", cell):
                net = self.connection(master, pins, "SI")
                flops += 1
                inversions += 1
            elif re.match(r"(BUF|HB)\w*$", cell):
                net = self.connection(master, pins, "A")
            elif re.match(r"(CKINVDC|INV)x\w*$", cell):
                net = self.connection(master, pins, "A")
                inversions += 1
            else:
                raise CheckError(f"{name} {output_bit}: the chain passes through {master} {instance}")
            if net is None or net.startswith("1'b"):
                raise CheckError(f"{name} {output_bit}: {master} {instance} has its chain input tied or open")
        self.memo[key] = (net, flops, inversions)
        return self.memo[key]

    def flop_count(self, name):
        total = 0
        for master, _, _ in self.modules[name].instances:
            if master in self.modules:
                total += self.flop_count(master)
            elif re.match(r"SDFHx\d$", FLAVOUR.sub("", master)):
                total += 1
        return total


# SIMULATION
def run(command, log, timeout, cwd):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def cell_library(work):
    files = [path for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) if "_SEQ_" not in path.name]
    files.append(CELL_MODELS / "empty.v")

    # The flop models switch QN in the same instant as their clock. Behind a
    # zero-delay clock tree a flop further down the tree could then take its
    # neighbour's new value, so a run-time copy gives QN 100 ps.
    sequential = next(CELL_MODELS.glob("asap7sc7p5t_SEQ_*.v"), None)
    if sequential is None:
        raise CheckError(f"no sequential cell models under {CELL_MODELS}")
    text, count = re.subn(r"\bbuf \(QN, int_fwire_IQN\);", "buf #(0.1) (QN, int_fwire_IQN);", sequential.read_text())
    if count < 4:
        raise CheckError(f"{sequential.name}: the flop output delay went into {count} models")
    delayed = work / sequential.name
    delayed.write_text(text)
    files.append(delayed)
    return files


def testbench(module, chains, cycles):
    connections = []
    for port in module.order:
        direction, msb, _ = module.ports[port]
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in CLOCKS:
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    ports = ",\n".join(connections)
    return f"""`timescale 1ns / 10ps

module scan_flush_tb;

  logic clk = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  integer response;

  {module.name} dut (
{ports}
  );

  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;

  // Each bit goes in at a falling edge, and the outputs are sampled 1 ns
  // later, so a chain of n flops returns bit k in sample k + n.
  initial begin
    $readmemb("pattern.txt", pattern);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #1;
      $fwrite(response, "%b\\n", scan_out);
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def measured_delay(sent, received, limit):
    """Return the (delay, inversion) at which the response repeats the pattern exactly, or None."""
    for delay in range(0, limit + 1):
        for inverted in (0, 1):
            if all(received[t] == str(int(sent[t - delay]) ^ inverted) for t in range(delay, len(sent))):
                return delay, inverted
    return None


def netlist_from_odb(path, work, timeout):
    written = work / (path.stem + ".v")
    script = work / (path.stem + "_write.tcl")
    script.write_text(f"read_db {path}\nwrite_verilog {written}\n")
    run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", str(script)],
        work / (path.stem + "_write.log"), timeout, work)
    return written


def check(arguments):
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("response.txt", "simulate.log", "compile.log"):
        (work / stale).unlink(missing_ok=True)

    # NETLISTS
    modules = {}
    netlists = []
    for index, given in enumerate(arguments.netlist):
        path = pathlib.Path(given).resolve()
        if not path.is_file():
            raise CheckError(f"{given} not found")
        if path.suffix == ".odb":
            path = netlist_from_odb(path, work, arguments.timeout)
        read_netlist(path, modules)
        renamed = work / f"netlist_{index}.v"
        renamed.write_text(FLAVOUR.sub("_ASAP7_75t_R", path.read_text()))
        netlists.append(renamed)
    if arguments.top not in modules:
        raise CheckError(f"module {arguments.top} is in none of the netlists")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out"):
        if port not in top.ports or top.ports[port][1] is None:
            raise CheckError(f"{arguments.top} has no {port} bus")
    chains = top.ports["scan_out"][1] - top.ports["scan_out"][2] + 1
    if chains != arguments.chains:
        raise CheckError(f"{arguments.top} has {chains} scan outputs, {arguments.chains} expected")

    # CHAINS IN THE NETLIST
    tracer = Tracer(modules, cell_outputs())
    lengths = []
    parities = []
    for chain in range(chains):
        start, flops, inversions = tracer.trace(arguments.top, f"scan_out[{chain}]")
        if start != f"scan_in[{chain}]":
            raise CheckError(f"scan_out[{chain}] leads back to {start}, not to scan_in[{chain}]")
        if flops == 0:
            raise CheckError(f"chain {chain} holds no flop")
        lengths.append(flops)
        parities.append(inversions % 2)
    total = tracer.flop_count(arguments.top)
    if sum(lengths) != total:
        raise CheckError(f"the chains hold {sum(lengths)} flops of {total}")

    # SHIFT
    cycles = 2 * max(lengths) + 64
    generator = random.Random(arguments.seed)
    sent = [[str(generator.getrandbits(1)) for _ in range(cycles)] for _ in range(chains)]
    (work / "pattern.txt").write_text(
        "".join("".join(sent[chain][cycle] for chain in reversed(range(chains))) + "\n" for cycle in range(cycles)))
    (work / "scan_flush_tb.sv").write_text(testbench(top, chains, cycles))
    sources = [str(path) for path in cell_library(work)]
    sources += [str(pathlib.Path(model).resolve()) for model in arguments.model]
    sources += [str(path) for path in netlists] + [str(work / "scan_flush_tb.sv")]
    started = time.monotonic()
    run(["iverilog", "-g2012", "-o", "scan_flush.vvp", "-s", "scan_flush_tb"] + sources,
        work / "compile.log", arguments.timeout, work)
    run(["vvp", "-n", "scan_flush.vvp"], work / "simulate.log", arguments.timeout, work)
    seconds = time.monotonic() - started

    # RESPONSE
    lines = (work / "response.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise CheckError(f"response.txt holds {len(lines)} samples, {cycles} expected")
    received = [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]
    failures = []
    for chain in range(chains):
        found = measured_delay(sent[chain], received[chain], cycles - 32)
        shown = "no match" if found is None else f"{found[0]}{' inverted' if found[1] else ''}"
        good = found == (lengths[chain], parities[chain])
        print(f"chain {chain:2d}: {lengths[chain]:5d} flops{' inverting' if parities[chain] else ''}, "
              f"response {shown}{'' if good else '  FAIL'}")
        if not good:
            unknown = sum(bit not in "01" for bit in received[chain][lengths[chain]:])
            failures.append(f"chain {chain} ({lengths[chain]} flops): response {shown}, {unknown} samples unknown")
    summary = (f"{arguments.top}, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
               f"{total} scan flops, {cycles} shift cycles, {seconds:.0f} s")
    if failures:
        raise CheckError(f"{summary}: {'; '.join(failures[:4])}" + (f" and {len(failures) - 4} more" if len(failures) > 4 else ""))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="+", help="netlists (.v, or .odb to be written out), top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool")
    arguments = parser.parse_args()
    try:
        summary = check(arguments)
    except CheckError as error:
        print(f"{KEY}: FAIL {error}")
        return 1
    except Exception as error:
        print(f"{KEY}: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"{KEY}: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
