# Ilminster-RFE reference model

from __future__ import annotations

import argparse
import json
import sys
from collections import deque
from dataclasses import dataclass, field

PORT_NAMES = ("local", "remote0", "remote1")
PORT_COUNT = 3

OPCODE_WRITE = 1
OPCODE_CONFIG_WRITE = 2
OPCODE_CONFIG_READ = 3

# Status name -> (SCT, SC, DNR)
STATUS_CODES = {
    "success": (0, 0x00, 0),
    "invalid_opcode": (0, 0x01, 1),
    "invalid_field": (0, 0x02, 1),
    "invalid_namespace": (0, 0x0B, 1),
    "write_fault": (2, 0x80, 0),
}

REGISTER_PORT_STATUS = 0x00
REGISTER_TIMEOUT_TICK = 0x01
REGISTER_DROPPED_ACKS = 0x02
REGISTER_FENCE_STATUS = 0x05

CAUSE_BITS = {"ack_timeout": 16, "blocked_port": 17, "error_ack": 18}

TIMEOUT_TICKS = 8
BUFFER_BEATS = 128
GENERATIONS = 16
VOLUMES = 128


class ScenarioError(Exception):
    """A scenario asks for something the block's environment cannot do."""


def field_of(value: int, high: int, low: int) -> int:
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def popcount(mask: int) -> int:
    return bin(mask).count("1")


def port_index(name) -> int:
    if isinstance(name, int):
        return name
    return PORT_NAMES.index(name)


# Encoders for the formats at the ports

def encode_write(command: int, volume: int, block: int, offset: int, length: int) -> int:
    return (OPCODE_WRITE | command << 8 | volume << 24 | block << 32
            | offset << 80 | length << 86)


def encode_config(opcode: int, command: int, index: int, space: int, data: int = 0) -> int:
    return opcode | command << 8 | index << 24 | space << 31 | data << 32


def encode_volume_entry(valid: int, mask: int, quorum: int, namespaces=(0, 0, 0),
                        reserved: int = 0) -> int:
    entry = valid | mask << 1 | quorum << 4
    for port, namespace in enumerate(namespaces):
        entry |= namespace << (8 + 16 * port)
    return entry | reserved


def encode_egress(context: int, generation: int, namespace: int, block: int, offset: int,
                  length: int, command: int, volume: int) -> int:
    return (context | generation << 12 | namespace << 16 | block << 32 | offset << 80
            | length << 86 | command << 96 | volume << 112)


def encode_completion(dw0: int, dw1: int, command: int, status: str) -> int:
    sct, sc, dnr = STATUS_CODES[status]
    return dw0 | dw1 << 32 | command << 96 | sc << 113 | sct << 121 | dnr << 127


def encode_ack(context: int, generation: int, status: int) -> int:
    return context | generation << 12 | status << 16


@dataclass
class Context:
    index: int
    generation: int
    command: int
    volume: int
    block: int
    quorum: int
    live: int
    failed: int
    answered: int = 0
    success: int = 0
    completed: bool = False
    accepted: bool = False
    retired: bool = False
    beats_done: bool = False
    armed_tick: int | None = None


@dataclass
class IssuedWrite:
    command: int
    volume: int
    block: int
    beats_left: int
    beat_mask: int
    context: Context | None
    next_beat: int = 0


@dataclass
class EgressPort:
    up: bool = True
    desc_ready: bool = True
    data_ready: bool = True
    descriptors: deque = field(default_factory=deque)
    beats: deque = field(default_factory=deque)
    held_since: int | None = None
    dropped_acks: int = 0
    fence_status: int = 0


class RfeModel:
    """Transaction-level model of the block, one event at a time."""

    def __init__(self, contexts: int = 256, descriptor_queue: int = 4,
                 issue_queue: int = 8, head_completions: int = 2):
        self.context_count = contexts
        self.descriptor_queue = descriptor_queue
        self.issue_queue = issue_queue
        self.head_completions = head_completions

        # Seen at the ports, kept across resets
        self.egress = {name: {"descriptors": [], "beats": [], "fences": []}
                       for name in PORT_NAMES}
        self.completions: list[dict] = []
        self.violations: list[str] = []
        self.reset()

    # State after reset and the initialisation sweep

    def reset(self):
        self.volumes = [0] * VOLUMES
        self.timeout_tick = 8192
        self.ports = [EgressPort() for _ in range(PORT_COUNT)]
        self.free_contexts_by_index = {index: 0 for index in range(self.context_count)}
        self.turn = 0
        self.contexts: dict[int, Context] = {}
        self.ordering: dict[tuple[int, int], Context] = {}
        self.head: deque = deque()
        self.host_beats: deque = deque()
        self.fanout: deque[IssuedWrite] = deque()
        self.pending_completions: deque = deque()
        self.completion_ready = True
        self.tick = 0

        # Monitor of writes outstanding at each port, per block
        self.outstanding_at_port = [dict() for _ in range(PORT_COUNT)]
        self.host_sequence = 0
        self.last_sequence_at_port = [dict() for _ in range(PORT_COUNT)]

    # Scenario entry points

    def run(self, events) -> dict:
        for event in events:
            self.apply(event)
        return self.result()

    def apply(self, event: dict):
        handler = getattr(self, "event_" + event["op"], None)
        if handler is None:
            raise ScenarioError(f"unknown event {event['op']!r}")
        handler(event)
        self.settle()

    def result(self) -> dict:
        return {
            "egress": self.egress,
            "completions": self.completions,
            "registers": {
                "port_status": self.port_up_mask(),
                "timeout_tick": self.timeout_tick,
                "dropped_acks": [port.dropped_acks for port in self.ports],
                "fence_status": [port.fence_status for port in self.ports],
            },
            "waiting": {
                "descriptors": len(self.head),
                "completions": len(self.pending_completions),
                "contexts_taken": len(self.contexts),
            },
            "violations": self.violations + check_port_streams(self.egress),
        }

    # Host events

    def event_write(self, event):
        length = event.get("length", 1)
        data = encode_write(event["command"], event.get("volume", 0), event.get("block", 0),
                            event.get("offset", 0), length)
        self.head.append(data)
        if event.get("payload", True):
            self.add_beats(event["command"], length)

    def event_descriptor(self, event):
        self.head.append(int(event["data"], 0) if isinstance(event["data"], str) else event["data"])

    def event_volume_write(self, event):
        entry = event.get("entry")
        if entry is None:
            entry = encode_volume_entry(event.get("valid", 1), event.get("mask", 7),
                                        event.get("quorum", 2),
                                        event.get("namespaces", (0, 0, 0)))
        self.head.append(encode_config(OPCODE_CONFIG_WRITE, event.get("command", 0),
                                       event["volume"], 0, entry))

    def event_volume_read(self, event):
        self.head.append(encode_config(OPCODE_CONFIG_READ, event.get("command", 0),
                                       event["volume"], 0))

    def event_register_write(self, event):
        self.head.append(encode_config(OPCODE_CONFIG_WRITE, event.get("command", 0),
                                       event["index"], 1, event.get("value", 0)))

    def event_register_read(self, event):
        self.head.append(encode_config(OPCODE_CONFIG_READ, event.get("command", 0),
                                       event["index"], 1))

    def event_payload(self, event):
        self.add_beats(event.get("command"), event["count"])

    def event_completion_ready(self, event):
        self.completion_ready = bool(event["ready"])

    def event_port_ready(self, event):
        port = self.ports[port_index(event["port"])]
        stream = event.get("stream", "both")
        if stream in ("both", "desc"):
            port.desc_ready = bool(event["ready"])
        if stream in ("both", "data"):
            port.data_ready = bool(event["ready"])

    def event_ack(self, event):
        self.take_acks([event])

    def event_acks(self, event):
        self.take_acks(event["acks"])

    def event_wait(self, event):
        for _ in range(event["ticks"]):
            self.tick += 1
            self.check_timers()
            self.settle()

    def event_reset(self, event):
        for port_number in range(PORT_COUNT):
            self.mark_break(port_number)
        self.reset()

    def add_beats(self, command: int, count: int):
        for _ in range(count):
            self.host_beats.append(command)

    # Progress until nothing moves

    def settle(self):
        moved = True
        while moved:
            moved = self.advance_head()
            moved |= self.move_beats()
            moved |= self.drain_ports()
            moved |= self.deliver_completions()
            moved |= self.free_contexts()

    # Descriptor path, one descriptor at the head

    def advance_head(self) -> bool:
        if not self.head:
            return False
        data = self.head[0]
        opcode = field_of(data, 3, 0)
        if opcode == OPCODE_WRITE:
            done = self.head_write(data)
        elif opcode in (OPCODE_CONFIG_WRITE, OPCODE_CONFIG_READ):
            done = self.head_config(data, opcode)
        else:
            done = self.head_completion(data, "invalid_opcode")
        if done:
            self.head.popleft()
        return done

    def head_completion(self, data: int, status: str, dw0: int = 0, dw1: int = 0) -> bool:
        waiting = sum(1 for item in self.pending_completions if item[0] is None)
        if waiting >= self.head_completions:
            return False
        self.pending_completions.append((None, completion_record(field_of(data, 23, 8), status,
                                                                   dw0, dw1)))
        return True

    def head_write(self, data: int) -> bool:
        command = field_of(data, 23, 8)
        volume = field_of(data, 30, 24)
        block = field_of(data, 79, 32)
        offset = field_of(data, 85, 80)
        length = field_of(data, 92, 86)
        entry = self.volumes[volume]
        mask = field_of(entry, 3, 1)
        quorum = field_of(entry, 5, 4)

        # Refused writes take no context and drop their beats
        if length == 0 or length > 64 or offset + length > 64:
            return self.refuse_write(data, "invalid_field", length)
        if not field_of(entry, 0, 0):
            return self.refuse_write(data, "invalid_namespace", length)

        # Reasons to wait
        if (volume, block) in self.ordering or not self.free_contexts_by_index:
            return False
        if len(self.fanout) >= self.issue_queue:
            return False
        live = mask & self.port_up_mask()
        for port in range(PORT_COUNT):
            if live >> port & 1 and len(self.ports[port].descriptors) >= self.descriptor_queue:
                return False
        if live == 0:
            return self.refuse_write(data, "invalid_namespace", length)

        # Issue
        index = self.take_context()
        generation = self.free_contexts_by_index.pop(index)
        context = Context(index, generation, command, volume, block, quorum, live,
                          failed=mask & ~live)
        self.contexts[index] = context
        self.ordering[(volume, block)] = context
        self.host_sequence += 1
        for port in range(PORT_COUNT):
            if live >> port & 1:
                namespace = field_of(entry, 23 + 16 * port, 8 + 16 * port)
                descriptor = {
                    "context": index, "generation": generation, "namespace": namespace,
                    "block": block, "offset": offset, "length": length,
                    "command": command, "volume": volume,
                }
                descriptor["data"] = hex(encode_egress(**descriptor))
                self.ports[port].descriptors.append(descriptor)
                self.watch_issue(port, volume, block, command)
        self.fanout.append(IssuedWrite(command, volume, block, length, live, context))
        self.evaluate(context)
        return True

    def refuse_write(self, data: int, status: str, length: int) -> bool:
        if length and len(self.fanout) >= self.issue_queue:
            return False
        if not self.head_completion(data, status):
            return False
        if length:
            self.fanout.append(IssuedWrite(field_of(data, 23, 8), field_of(data, 30, 24),
                                           field_of(data, 79, 32), length, 0, None))
        return True

    def head_config(self, data: int, opcode: int) -> bool:
        index = field_of(data, 30, 24)
        register = field_of(data, 31, 31)
        value = field_of(data, 95, 32)
        if not register:
            if opcode == OPCODE_CONFIG_READ:
                entry = self.volumes[index]
                return self.head_completion(data, "success", entry & 0xFFFFFFFF, entry >> 32)
            quorum = field_of(value, 5, 4)
            if field_of(value, 0, 0) and (quorum == 0 or quorum > popcount(field_of(value, 3, 1))):
                return self.head_completion(data, "invalid_field")
            if not self.head_completion(data, "success"):
                return False
            self.volumes[index] = value
            return True

        if opcode == OPCODE_CONFIG_READ:
            read = self.read_register(index)
            if read is None:
                return self.head_completion(data, "invalid_field")
            return self.head_completion(data, "success", read & 0xFFFFFFFF, read >> 32)
        if not self.known_register(index):
            return self.head_completion(data, "invalid_field")
        if not self.head_completion(data, "success"):
            return False
        self.write_register(index, value)
        return True

    # Registers

    @staticmethod
    def known_register(index: int) -> bool:
        return index <= REGISTER_FENCE_STATUS + PORT_COUNT - 1

    def read_register(self, index: int) -> int | None:
        if index == REGISTER_PORT_STATUS:
            return self.port_up_mask()
        if index == REGISTER_TIMEOUT_TICK:
            return self.timeout_tick
        if REGISTER_DROPPED_ACKS <= index < REGISTER_DROPPED_ACKS + PORT_COUNT:
            return self.ports[index - REGISTER_DROPPED_ACKS].dropped_acks
        if REGISTER_FENCE_STATUS <= index < REGISTER_FENCE_STATUS + PORT_COUNT:
            return self.ports[index - REGISTER_FENCE_STATUS].fence_status
        return None

    def write_register(self, index: int, value: int):
        if index == REGISTER_PORT_STATUS:
            for port in range(PORT_COUNT):
                if value >> port & 1 and not self.ports[port].up:
                    self.bring_up(port)
        elif index == REGISTER_TIMEOUT_TICK:
            self.timeout_tick = value & 0xFFFFF
        elif REGISTER_DROPPED_ACKS <= index < REGISTER_DROPPED_ACKS + PORT_COUNT:
            self.ports[index - REGISTER_DROPPED_ACKS].dropped_acks = 0
        else:
            self.ports[index - REGISTER_FENCE_STATUS].fence_status = 0

    def port_up_mask(self) -> int:
        return sum(1 << port for port in range(PORT_COUNT) if self.ports[port].up)

    # Fan-out: beats of the oldest issued write

    def move_beats(self) -> bool:
        moved = False
        while self.fanout:
            write = self.fanout[0]
            if write.beats_left == 0:
                self.fanout.popleft()
                if write.context is not None:
                    write.context.beats_done = True
                    write.context.armed_tick = self.tick
                moved = True
                continue
            if not self.host_beats:
                break
            targets = [port for port in range(PORT_COUNT) if write.beat_mask >> port & 1]
            if any(len(self.ports[port].beats) >= BUFFER_BEATS for port in targets):
                break
            beat_command = self.host_beats.popleft()
            if beat_command is not None and beat_command != write.command:
                raise ScenarioError(f"payload of command {beat_command} given while command "
                                    f"{write.command} needs beats")
            beat = {"command": write.command, "index": write.next_beat,
                    "last": write.beats_left == 1}
            for port in targets:
                self.ports[port].beats.append(beat)
            write.next_beat += 1
            write.beats_left -= 1
            moved = True
        return moved

    # Egress ports towards the replicas

    def drain_ports(self) -> bool:
        moved = False
        for port_number, port in enumerate(self.ports):
            name = PORT_NAMES[port_number]
            transferred = False
            if port.desc_ready:
                while port.descriptors:
                    self.egress[name]["descriptors"].append(port.descriptors.popleft())
                    transferred = True
            if port.data_ready:
                while port.beats:
                    self.egress[name]["beats"].append(port.beats.popleft())
                    transferred = True
            holding = bool(port.descriptors or port.beats)
            if not holding:
                port.held_since = None
            elif transferred or port.held_since is None:
                port.held_since = self.tick
            moved |= transferred
        return moved

    # Acks, merged per context within one cycle

    def take_acks(self, acks):
        ports_seen = set()
        error_ports = []
        for ack in acks:
            port = port_index(ack["port"])
            if port in ports_seen:
                raise ScenarioError("two acks on one port in one cycle")
            ports_seen.add(port)
            index, generation = self.resolve_tag(port, ack)
            context = self.contexts.get(index)
            bit = 1 << port
            if (not self.ports[port].up or index >= self.context_count or context is None
                    or context.generation != generation or not context.live & bit
                    or context.answered & bit):
                self.count_dropped(port)
                continue
            context.answered |= bit
            if ack.get("status", 0) == 0:
                context.success |= bit
            else:
                context.failed |= bit
                error_ports.append(port)
            self.watch_answer(port, context)
        self.fence({port: "error_ack" for port in error_ports})

    def resolve_tag(self, port: int, ack: dict) -> tuple[int, int]:
        if "tag" in ack:
            return field_of(ack["tag"], 11, 0), field_of(ack["tag"], 15, 12)
        if "context" in ack:
            return ack["context"], ack.get("generation", 0)
        sent = self.egress[PORT_NAMES[port]]["descriptors"]
        for descriptor in reversed(sent):
            if descriptor["command"] == ack["command"]:
                return descriptor["context"], descriptor["generation"]
        raise ScenarioError(f"no descriptor of command {ack['command']} left port "
                            f"{PORT_NAMES[port]}, so no replica can ack it")

    def count_dropped(self, port: int):
        self.ports[port].dropped_acks = min(self.ports[port].dropped_acks + 1, 0xFFFFFFFF)

    # Completion and retire of one context

    def evaluate(self, context: Context):
        if not context.completed:
            waiting = popcount(context.live & ~context.answered)
            successes = popcount(context.success)
            status = None
            if successes >= context.quorum:
                status = "success"
            elif successes + waiting < context.quorum:
                status = "write_fault"
            if status is not None:
                context.completed = True
                dw0 = context.success | context.failed << 3
                self.pending_completions.append(
                    (context, completion_record(context.command, status, dw0, 0, issued=True)))

        if not context.retired and context.live & ~context.answered == 0:
            context.retired = True
            del self.ordering[(context.volume, context.block)]

    def deliver_completions(self) -> bool:
        if not self.completion_ready or not self.pending_completions:
            return False
        while self.pending_completions:
            context, record = self.pending_completions.popleft()
            self.completions.append(record)
            if context is not None:
                context.accepted = True
        return True

    def take_context(self) -> int:
        # Take free contexts in index order from the last one taken, passing over held ones
        later = [index for index in self.free_contexts_by_index if index >= self.turn]
        index = min(later) if later else min(self.free_contexts_by_index)
        self.turn = (index + 1) % self.context_count
        return index

    def free_contexts(self) -> bool:
        freed = [context for context in self.contexts.values()
                 if context.retired and context.accepted and context.beats_done]
        for context in freed:
            del self.contexts[context.index]
            self.free_contexts_by_index[context.index] = (context.generation + 1) % GENERATIONS
        return bool(freed)

    # Timers, fences and bring-up

    def check_timers(self):
        fences = {}
        for port_number, port in enumerate(self.ports):
            if port.up and port.held_since is not None and self.tick - port.held_since >= TIMEOUT_TICKS:
                fences[port_number] = "blocked_port"
        for index in sorted(self.contexts):
            context = self.contexts[index]
            if context.armed_tick is None or self.tick - context.armed_tick < TIMEOUT_TICKS:
                continue
            waiting = context.live & ~context.answered
            for port in range(PORT_COUNT):
                if waiting >> port & 1:
                    fences.setdefault(port, "ack_timeout")
        self.fence(fences)

    def fence(self, fences: dict[int, str]):
        """Fence ports in one cycle, then settle every context once."""
        for port_number, cause in sorted(fences.items()):
            port = self.ports[port_number]
            if not port.up:
                continue
            port.up = False
            self.mark_break(port_number)
            port.descriptors.clear()
            port.beats.clear()
            port.held_since = None
            count = min(field_of(port.fence_status, 15, 0) + 1, 0xFFFF)
            port.fence_status = count | 1 << CAUSE_BITS[cause]

            bit = 1 << port_number
            for write in self.fanout:
                write.beat_mask &= ~bit
            self.outstanding_at_port[port_number].clear()
            for context in self.contexts.values():
                if context.live & bit and not context.answered & bit:
                    context.answered |= bit
                    context.failed |= bit

        for index in sorted(self.contexts):
            self.evaluate(self.contexts[index])

    def mark_break(self, port_number: int):
        streams = self.egress[PORT_NAMES[port_number]]
        streams["fences"].append([len(streams["descriptors"]), len(streams["beats"])])

    def bring_up(self, port_number: int):
        port = self.ports[port_number]
        port.up = True
        port.held_since = None

    # Order monitor on the model's own issue

    def watch_issue(self, port: int, volume: int, block: int, command: int):
        key = (volume, block)
        if key in self.outstanding_at_port[port]:
            earlier = self.outstanding_at_port[port][key]
            self.violations.append(f"{PORT_NAMES[port]}: command {command} sent while command "
                                   f"{earlier} to the same block is outstanding there")
        previous = self.last_sequence_at_port[port].get(key, 0)
        if previous >= self.host_sequence:
            self.violations.append(f"{PORT_NAMES[port]}: command {command} sent out of host order")
        self.last_sequence_at_port[port][key] = self.host_sequence
        self.outstanding_at_port[port][key] = command

    def watch_answer(self, port: int, context: Context):
        key = (context.volume, context.block)
        if self.outstanding_at_port[port].get(key) == context.command:
            del self.outstanding_at_port[port][key]


def completion_record(command: int, status: str, dw0: int, dw1: int,
                      issued: bool = False) -> dict:
    sct, sc, dnr = STATUS_CODES[status]
    return {
        "command": command, "status": status, "sct": sct, "sc": sc, "dnr": dnr,
        "success_mask": dw0 & 7 if issued else 0,
        "failed_mask": dw0 >> 3 & 7 if issued else 0,
        "dw0": dw0, "dw1": dw1,
        "data": hex(encode_completion(dw0, dw1, command, status)),
    }


def check_port_streams(egress: dict) -> list[str]:
    """Pair each port's descriptors with its beat groups and check them."""
    problems = []
    for name, streams in egress.items():
        bounds = streams["fences"] + [[len(streams["descriptors"]), len(streams["beats"])]]
        descriptor_start = beat_start = 0

        # Pair within each stretch between fences
        for descriptor_end, beat_end in bounds:
            beats = streams["beats"][beat_start:beat_end]
            position = 0
            for descriptor in streams["descriptors"][descriptor_start:descriptor_end]:
                group = beats[position:position + descriptor["length"]]
                position += descriptor["length"]
                if len(group) < descriptor["length"]:
                    break
                command = descriptor["command"]
                if any(beat["command"] != command for beat in group):
                    problems.append(f"{name}: descriptor of command {command} paired with "
                                    f"beats of another write")
                elif [beat["index"] for beat in group] != list(range(len(group))):
                    problems.append(f"{name}: beats of command {command} out of place")
                elif [beat["last"] for beat in group] != [False] * (len(group) - 1) + [True]:
                    problems.append(f"{name}: last flag wrong in command {command}")
            descriptor_start, beat_start = descriptor_end, beat_end
    return problems


def decode_egress(data: int) -> dict:
    return {
        "context": field_of(data, 11, 0), "generation": field_of(data, 15, 12),
        "namespace": field_of(data, 31, 16), "block": field_of(data, 79, 32),
        "offset": field_of(data, 85, 80), "length": field_of(data, 92, 86),
        "command": field_of(data, 111, 96), "volume": field_of(data, 118, 112),
    }


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Run a scenario through the reference model.")
    parser.add_argument("scenario", help="scenario file (JSON with an events list)")
    parser.add_argument("--contexts", type=int, default=256)
    arguments = parser.parse_args(argv)
    with open(arguments.scenario, encoding="utf-8") as handle:
        scenario = json.load(handle)
    model = RfeModel(contexts=scenario.get("contexts", arguments.contexts))
    result = model.run(scenario["events"])
    json.dump(result, sys.stdout, indent=1)
    print()
    return 1 if result["violations"] else 0


if __name__ == "__main__":
    sys.exit(main())
