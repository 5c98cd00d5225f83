#!/usr/bin/env python3
"""Column port registers of the placed engine, held beside their pins."""

import argparse
import re
import sys

from check_floorplan import Failed, read_def, read_lef, summary, transform

# An unbuffered 20 um wire from the port costs under 5 ps at SS, which the
# column port budgets absorb.
LIMIT_UM = 20.0

COLUMN_BITS = 256
QUEUE_SLOTS = 3
HANDSHAKES = {
    "in_valid": ["u_in_if.ready_q", "u_in_if.valid_q", "u_in_if.count_q"],
    "out_ready": ["u_out_if.valid_q", "u_out_if.held_q", "u_out_if.count_q",
                  "u_out_if.sent_count_q", "u_out_if.done_q"],
}


def rtl_name(instance):
    """A DEF instance name as the RTL has it, without escapes or synthesis's suffix"""
    return re.sub(r"\$_.*$", "", instance.replace("\\", ""))


class Engine:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        components = design["components"]
        missing = sorted({c["master"] for c in components.values()} - masters.keys())
        if missing:
            raise Failed(f"no LEF for {len(missing)} masters, such as {missing[0]}")

        self.net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

        self.registers = {}
        for instance in components:
            if self.clock_pins(instance):
                self.registers.setdefault(rtl_name(instance), []).append(instance)

    def master(self, instance):
        return self.masters[self.design["components"][instance]["master"]]

    def signal_pins(self, instance):
        return {name: pin for name, pin in self.master(instance)["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}

    def clock_pins(self, instance):
        master = self.master(instance)
        if not master["class"].startswith("CORE"):
            return []
        return [name for name, pin in master["pins"].items() if pin["use"] == "CLOCK"]

    def repeater(self, instance):
        """Input and output pin of a buffer, inverter or delay cell, or None"""
        if self.clock_pins(instance):
            return None
        pins = self.signal_pins(instance)
        inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    # registers that a port's net reaches through repeaters
    def loads(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                continue
            through = self.repeater(instance)
            if through and pin == through[0]:
                output_net = self.net_of.get((instance, through[1]))
                if output_net:
                    found.extend(self.loads(output_net, seen))
            elif self.clock_pins(instance) and pin not in self.clock_pins(instance):
                found.append(instance)
        return found

    def source(self, net):
        """The register that drives a net through repeaters, or a reason why there is none"""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(instance, pin) for instance, pin in self.design["nets"].get(net, [])
                       if instance != "PIN" and self.signal_pins(instance).get(pin, {}).get("direction") == "OUTPUT"]
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if self.clock_pins(instance):
                return instance, None
            through = self.repeater(instance)
            if through is None:
                return None, f"{rtl_name(instance)} ({self.design['components'][instance]['master']}) drives it"
            net = self.net_of.get((instance, through[0]))
        return None, f"a loop of repeaters at net {net}"

    def pin_centre(self, name):
        pin = self.design["pins"].get(name)
        if pin is None:
            raise Failed(f"the DEF has no pin {name}")
        if pin["place"] is None or not pin["shapes"]:
            raise Failed(f"pin {name} is not placed")
        x, y, orient = pin["place"]
        boxes = [transform(tuple(box), orient, 0, 0) for _, *box in pin["shapes"]]
        x1 = min(b[0] for b in boxes)
        y1 = min(b[1] for b in boxes)
        x2 = max(b[2] for b in boxes)
        y2 = max(b[3] for b in boxes)
        return (x + (x1 + x2) / 2) / self.dbu, (y + (y1 + y2) / 2) / self.dbu

    def distance(self, instance, pin):
        place = self.design["components"][instance]["place"]
        if place is None:
            raise Failed(f"{rtl_name(instance)} is not placed")
        x, y = self.pin_centre(pin)
        return abs(place[1] / self.dbu - x) + abs(place[2] / self.dbu - y)

    def named(self, name):
        """A register, or every bit of a register vector"""
        if name in self.registers:
            return self.registers[name]
        pattern = re.compile(re.escape(name) + r"\[\d+\]")
        return sorted(instance for key, instances in self.registers.items()
                      if pattern.fullmatch(key) for instance in instances)


# one port group: registers against pins, every fault named
class Group:
    def __init__(self, engine):
        self.engine = engine
        self.pairs = []
        self.faults = []

    def add(self, instance, pin):
        if (instance, pin) not in self.pairs:
            self.pairs.append((instance, pin))

    def add_named(self, name, pin):
        found = self.engine.named(name)
        if not found:
            self.faults.append(f"no register {name}")
        for instance in found:
            self.add(instance, pin)

    def judge(self):
        measured = []
        for instance, pin in self.pairs:
            try:
                measured.append((self.engine.distance(instance, pin), rtl_name(instance), pin))
            except Failed as error:
                self.faults.append(str(error))
        far = [f"{name} lies {distance:.2f} um from {pin}" for distance, name, pin in sorted(measured, reverse=True)
               if distance > LIMIT_UM]
        if not measured:
            raise Failed(summary(self.faults) if self.faults else "no registers")
        distance, name, pin = max(measured)
        worst = f"worst {distance:.2f} um ({name} from {pin})"
        if self.faults or far:
            raise Failed(f"{summary(far + self.faults)}; {len(measured)} registers, {worst}")
        return f"{len(measured)} registers within {LIMIT_UM:.0f} um, {worst}"


def check_inputs(engine):
    group = Group(engine)
    for bit in range(COLUMN_BITS):
        pin = f"in_data[{bit}]"
        expected = f"u_in_if.data_q[{bit}]"
        net = engine.net_of.get(("PIN", pin))
        reached = engine.loads(net) if net else []
        if not reached:
            group.faults.append(f"{pin} reaches no register through buffers and inverters")
        elif expected not in {rtl_name(instance) for instance in reached}:
            group.faults.append(f"{pin} reaches {', '.join(sorted(rtl_name(i) for i in reached))}, not {expected}")
        for instance in reached:
            group.add(instance, pin)
        group.add_named(expected, pin)
    return group.judge()


def check_outputs(engine):
    group = Group(engine)
    for bit in range(COLUMN_BITS):
        pin = f"out_data[{bit}]"
        expected = f"u_out_if.queue_q[0][{bit}]"
        net = engine.net_of.get(("PIN", pin))
        register, reason = engine.source(net) if net else (None, "no net")
        if register is None:
            group.faults.append(f"{pin} comes from no register through buffers and inverters: {reason}")
        else:
            if rtl_name(register) != expected:
                group.faults.append(f"{pin} comes from {rtl_name(register)}, not {expected}")
            group.add(register, pin)
        for slot in range(QUEUE_SLOTS):
            group.add_named(f"u_out_if.queue_q[{slot}][{bit}]", pin)
    return group.judge()


def check_handshake(engine, pin):
    group = Group(engine)
    for name in HANDSHAKES[pin]:
        group.add_named(name, pin)
    return group.judge()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or routed engine")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        engine = Engine(read_def(args.def_file), read_lef(args.lef))
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL  reading: {error}")
        print("port registers: not checked")
        return 1

    checks = [
        ("in_data", lambda: check_inputs(engine)),
        ("in_valid", lambda: check_handshake(engine, "in_valid")),
        ("out_data", lambda: check_outputs(engine)),
        ("out_ready", lambda: check_handshake(engine, "out_ready")),
    ]
    failed = 0
    for name, check in checks:
        try:
            print(f"PASS  {name}: {check()}")
        except Failed as error:
            failed += 1
            print(f"FAIL  {name}: {error}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: the check could not run ({type(error).__name__}: {error})")
    if failed:
        print(f"port registers: {failed} of {len(checks)} port groups failed")
    else:
        print(f"port registers: all {len(checks)} port groups within {LIMIT_UM:.0f} um of their pins")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
