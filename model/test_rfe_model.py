# Reference model scenarios

import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rfe_model import (  # noqa: E402
    CAUSE_BITS,
    RfeModel,
    ScenarioError,
    check_port_streams,
    decode_egress,
    encode_ack,
    encode_write,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

LOCAL, REMOTE0, REMOTE1 = "local", "remote0", "remote1"


def run(events, **options):
    model = RfeModel(**options)
    result = model.run(events)
    return result, model


def volume(number=1, mask=0b111, quorum=2, command=900):
    return {"op": "volume_write", "volume": number, "mask": mask, "quorum": quorum,
            "namespaces": [10 + number, 20 + number, 30 + number], "command": command}


def write(command, block=5, length=2, number=1, **extra):
    return {"op": "write", "command": command, "volume": number, "block": block,
            "length": length, **extra}


def ack(port, command, status=0):
    return {"op": "ack", "port": port, "command": command, "status": status}


def sent_commands(result, port):
    return [descriptor["command"] for descriptor in result["egress"][port]["descriptors"]]


def sent_beats(result, port):
    return [(beat["command"], beat["index"]) for beat in result["egress"][port]["beats"]]


def completion_of(result, command):
    found = [record for record in result["completions"] if record["command"] == command]
    assert len(found) == 1, f"command {command} completed {len(found)} times"
    return found[0]


def write_completions(result):
    return [record["command"] for record in result["completions"] if record["command"] < 90]


def fence_count(result, port):
    return result["registers"]["fence_status"][port] & 0xFFFF


def fence_cause(result, port, cause):
    return bool(result["registers"]["fence_status"][port] >> CAUSE_BITS[cause] & 1)


# Normal operation

def test_write_reaches_quorum_and_frees_its_context():
    print("write to three replicas, quorum 2")
    result, model = run([volume(), write(1, length=2), ack(LOCAL, 1), ack(REMOTE0, 1)])
    for port in (LOCAL, REMOTE0, REMOTE1):
        assert sent_commands(result, port) == [1]
        assert [beat["last"] for beat in result["egress"][port]["beats"]] == [False, True]
    record = completion_of(result, 1)
    assert (record["status"], record["success_mask"], record["failed_mask"]) == ("success", 0b011, 0)
    assert result["waiting"]["contexts_taken"] == 1

    result = model.run([ack(REMOTE1, 1)])
    completion_of(result, 1)
    assert result["waiting"]["contexts_taken"] == 0
    assert result["violations"] == []


def test_egress_descriptor_fields():
    print("egress descriptor carries tag, namespace and command")
    result, _ = run([volume(number=3), write(7, block=0x123456789A, length=5, number=3, offset=4)])
    descriptor = result["egress"][REMOTE0]["descriptors"][0]
    assert decode_egress(int(descriptor["data"], 16)) == {
        "context": 0, "generation": 0, "namespace": 23, "block": 0x123456789A,
        "offset": 4, "length": 5, "command": 7, "volume": 3,
    }


def test_same_block_waits_for_every_replica():
    print("B to the same block waits until A is answered everywhere")
    events = [volume(), write(1), write(2), write(3, block=6)]
    result, model = run(events + [ack(LOCAL, 1), ack(REMOTE0, 1)])
    assert completion_of(result, 1)["status"] == "success"
    for port in (LOCAL, REMOTE0, REMOTE1):
        assert sent_commands(result, port) == [1]

    # C, to another block, may not pass B at the head
    result = model.run([ack(REMOTE1, 1)])
    for port in (LOCAL, REMOTE0, REMOTE1):
        assert sent_commands(result, port) == [1, 2, 3]
    assert result["violations"] == []


def test_same_block_in_other_volume_does_not_wait():
    print("same block number in another volume passes")
    result, _ = run([volume(1), volume(2, command=901), write(1, number=1), write(2, number=2)])
    assert sent_commands(result, LOCAL) == [1, 2]


def test_three_acks_in_one_cycle_merge():
    print("three acks for one context in one cycle")
    result, _ = run([volume(), write(1), {"op": "acks", "acks": [
        ack(LOCAL, 1), ack(REMOTE0, 1), ack(REMOTE1, 1)]}])
    record = completion_of(result, 1)
    assert (record["status"], record["success_mask"]) == ("success", 0b111)
    assert result["waiting"]["contexts_taken"] == 0
    assert result["registers"]["dropped_acks"] == [0, 0, 0]


def test_completion_backpressure_frees_contexts_only_after_acceptance():
    print("host_cpl_ready low holds contexts")
    events = [volume(), {"op": "completion_ready", "ready": False},
              write(1, block=1), write(2, block=2), write(3, block=3)]
    for command in (1, 2):
        events.append({"op": "acks", "acks": [ack(port, command) for port in (LOCAL, REMOTE0, REMOTE1)]})
    result, model = run(events, contexts=2)
    assert write_completions(result) == []
    assert result["waiting"] == {"descriptors": 1, "completions": 2, "contexts_taken": 2}
    assert sent_commands(result, LOCAL) == [1, 2]

    result = model.run([{"op": "completion_ready", "ready": True}])
    assert write_completions(result) == [1, 2]
    assert sent_commands(result, LOCAL) == [1, 2, 3]
    descriptor = result["egress"][LOCAL]["descriptors"][2]
    assert (descriptor["context"], descriptor["generation"]) == (0, 1)


def test_head_completions_wait_while_queue_is_full():
    print("configuration completions wait at the head")
    events = [{"op": "completion_ready", "ready": False}]
    events += [{"op": "register_read", "index": 0, "command": 50 + number} for number in range(4)]
    result, model = run(events, head_completions=2)
    assert result["waiting"]["descriptors"] == 2
    result = model.run([{"op": "completion_ready", "ready": True}])
    assert [record["command"] for record in result["completions"]] == [50, 51, 52, 53]


# Errors and configuration

def test_refused_writes_drop_their_beats():
    print("invalid field, invalid namespace and invalid opcode")
    events = [volume(),
              write(1, offset=60, length=5),
              write(2, number=9, length=3),
              {"op": "descriptor", "data": hex(0x7 | 3 << 8)},
              write(4, length=1)]
    result, _ = run(events)
    assert completion_of(result, 1)["status"] == "invalid_field"
    assert completion_of(result, 2)["status"] == "invalid_namespace"
    assert completion_of(result, 3)["status"] == "invalid_opcode"
    assert completion_of(result, 1)["dw0"] == 0
    assert sent_commands(result, LOCAL) == [4]
    assert sent_beats(result, LOCAL) == [(4, 0)]


def test_volume_entry_refused_and_read_back():
    print("quorum above the replica count is refused")
    entry = 1 | 0b011 << 1 | 3 << 4
    result, _ = run([{"op": "volume_write", "volume": 4, "entry": entry, "command": 1},
                     {"op": "volume_write", "volume": 4, "valid": 1, "mask": 0b101, "quorum": 2,
                      "namespaces": [1, 2, 3], "command": 2},
                     {"op": "volume_read", "volume": 4, "command": 3},
                     {"op": "volume_read", "volume": 5, "command": 4}])
    assert completion_of(result, 1)["status"] == "invalid_field"
    assert completion_of(result, 2)["status"] == "success"
    record = completion_of(result, 3)
    assert record["dw0"] | record["dw1"] << 32 == 1 | 0b101 << 1 | 2 << 4 | 1 << 8 | 2 << 24 | 3 << 40
    assert completion_of(result, 4)["dw0"] == 0


def test_registers_and_unknown_index():
    print("register reads and writes")
    result, _ = run([{"op": "register_read", "index": 0, "command": 1},
                     {"op": "register_read", "index": 1, "command": 2},
                     {"op": "register_write", "index": 1, "value": 10, "command": 3},
                     {"op": "register_read", "index": 1, "command": 4},
                     {"op": "register_read", "index": 8, "command": 5},
                     {"op": "register_write", "index": 0x40, "value": 1, "command": 6}])
    assert completion_of(result, 1)["dw0"] == 0b111
    assert completion_of(result, 2)["dw0"] == 8192
    assert completion_of(result, 4)["dw0"] == 10
    assert completion_of(result, 5)["status"] == "invalid_field"
    assert completion_of(result, 6)["status"] == "invalid_field"


def test_stray_acks_are_counted():
    print("repeated, stray and wrong-port acks")
    events = [volume(mask=0b011, quorum=1), write(1),
              ack(LOCAL, 1), ack(LOCAL, 1),
              {"op": "ack", "port": REMOTE1, "tag": encode_ack(0, 0, 0) & 0xFFFF},
              {"op": "ack", "port": REMOTE0, "tag": 300},
              {"op": "ack", "port": REMOTE0, "tag": 0 | 5 << 12}]
    result, _ = run(events)
    assert result["registers"]["dropped_acks"] == [1, 2, 1]
    assert completion_of(result, 1)["success_mask"] == 0b001


def test_dropped_ack_counter_clears_on_write():
    print("a write clears DROPPED_ACKS")
    result, _ = run([{"op": "ack", "port": LOCAL, "tag": 3},
                     {"op": "register_read", "index": 2, "command": 1},
                     {"op": "register_write", "index": 2, "command": 2},
                     {"op": "register_read", "index": 2, "command": 3}])
    assert completion_of(result, 1)["dw0"] == 1
    assert completion_of(result, 3)["dw0"] == 0


# Fences

def test_fence_in_the_middle_of_a_write():
    print("no later beat of an issued write reaches the fenced port")
    events = [volume(), {"op": "port_ready", "port": REMOTE1, "stream": "desc", "ready": False},
              write(1, length=4, payload=False),
              {"op": "payload", "command": 1, "count": 2},
              {"op": "wait", "ticks": 8},
              {"op": "payload", "command": 1, "count": 2},
              ack(LOCAL, 1), ack(REMOTE0, 1)]
    result, _ = run(events)
    assert sent_beats(result, REMOTE1) == [(1, 0), (1, 1)]
    assert sent_commands(result, REMOTE1) == []
    assert sent_beats(result, LOCAL) == [(1, index) for index in range(4)]
    assert fence_count(result, 2) == 1 and fence_cause(result, 2, "blocked_port")
    record = completion_of(result, 1)
    assert (record["success_mask"], record["failed_mask"]) == (0b011, 0b100)
    assert result["registers"]["port_status"] == 0b011
    assert result["violations"] == []


def test_blocked_replica_fences_only_itself():
    print("remote1 blocked, the volume without it recovers")
    events = [volume(1), volume(2, mask=0b011, quorum=2, command=901),
              {"op": "port_ready", "port": REMOTE1, "ready": False}]
    events += [write(command, block=command, length=64) for command in (1, 2, 3)]
    events += [write(4, block=4, number=2, length=4)]
    events += [ack(port, command) for command in (1, 2) for port in (LOCAL, REMOTE0)]
    result, model = run(events)
    assert sent_commands(result, LOCAL) == [1, 2, 3, 4]
    assert len(result["egress"][LOCAL]["beats"]) == 128
    assert result["registers"]["port_status"] == 0b111

    result = model.run([{"op": "wait", "ticks": 7}])
    assert result["registers"]["port_status"] == 0b111
    result = model.run([{"op": "wait", "ticks": 1}])
    assert result["registers"]["port_status"] == 0b011
    assert fence_cause(result, 2, "blocked_port")
    assert fence_count(result, 0) == 0 and fence_count(result, 1) == 0
    assert sent_commands(result, LOCAL) == [1, 2, 3, 4]
    assert len(result["egress"][LOCAL]["beats"]) == 196

    result = model.run([ack(LOCAL, 4), ack(REMOTE0, 4)])
    assert completion_of(result, 4)["status"] == "success"
    assert result["egress"][REMOTE1]["beats"] == []


def test_timer_waits_for_the_last_beat():
    print("a host that withholds payload times out nobody")
    result, model = run([volume(), write(1, length=2, payload=False),
                         {"op": "payload", "command": 1, "count": 1},
                         {"op": "wait", "ticks": 20}])
    assert result["registers"]["port_status"] == 0b111
    result = model.run([{"op": "payload", "command": 1, "count": 1},
                        ack(LOCAL, 1), {"op": "wait", "ticks": 8}])
    assert result["registers"]["port_status"] == 0b001
    assert fence_cause(result, 1, "ack_timeout") and fence_cause(result, 2, "ack_timeout")
    record = completion_of(result, 1)
    assert (record["status"], record["success_mask"], record["failed_mask"]) == ("write_fault", 0b001, 0b110)


def test_error_ack_fences_the_port():
    print("an error ack fences its port")
    events = [volume(), write(1), write(2, block=6), ack(LOCAL, 1, status=3),
              ack(REMOTE0, 1), ack(REMOTE1, 1), write(3, block=7),
              ack(LOCAL, 2)]
    result, _ = run(events)
    record = completion_of(result, 1)
    assert (record["status"], record["success_mask"], record["failed_mask"]) == ("success", 0b110, 0b001)
    assert fence_cause(result, 0, "error_ack") and fence_count(result, 0) == 1
    assert sent_commands(result, LOCAL) == [1, 2]
    assert sent_commands(result, REMOTE0) == [1, 2, 3]
    assert result["registers"]["dropped_acks"][0] == 1
    assert [record for record in result["completions"] if record["command"] == 3] == []


def test_write_after_fence_counts_port_as_failed():
    print("a write issued after a fence skips the port")
    result, _ = run([volume(), write(1), ack(REMOTE1, 1, status=1), write(2, block=9),
                     ack(LOCAL, 2), ack(REMOTE0, 2)])
    assert sent_commands(result, REMOTE1) == [1]
    record = completion_of(result, 2)
    assert (record["success_mask"], record["failed_mask"]) == (0b011, 0b100)


def test_all_replicas_down_gives_invalid_namespace():
    print("every port of the volume down")
    events = [volume(mask=0b001, quorum=1), write(1), ack(LOCAL, 1, status=1), write(2, block=8)]
    result, _ = run(events)
    assert completion_of(result, 2)["status"] == "invalid_namespace"
    assert completion_of(result, 2)["dw0"] == 0


# Cases found by the protocol models

def test_reused_context_waits_for_the_old_beats():
    print("a context is not freed before its last beat")
    events = [volume()]
    events += [{"op": "port_ready", "port": port, "ready": False} for port in (LOCAL, REMOTE0, REMOTE1)]
    events += [write(1, length=2, payload=False), {"op": "payload", "command": 1, "count": 1},
               {"op": "wait", "ticks": 8}]
    events += [{"op": "port_ready", "port": port, "ready": True} for port in (LOCAL, REMOTE0, REMOTE1)]
    events += [{"op": "register_write", "index": 0, "value": 0b010, "command": 90},
               write(2, length=1, payload=False)]
    result, model = run(events, contexts=1)
    assert completion_of(result, 1)["status"] == "write_fault"
    assert sent_commands(result, REMOTE0) == []

    result = model.run([{"op": "payload", "command": 1, "count": 1}])
    descriptor = result["egress"][REMOTE0]["descriptors"][0]
    assert (descriptor["command"], descriptor["context"], descriptor["generation"]) == (2, 0, 1)
    result = model.run([{"op": "wait", "ticks": 20}])
    assert result["registers"]["port_status"] == 0b010


def test_late_ack_after_context_reuse_is_dropped():
    print("late ack from before a timeout meets the reused context")
    events = [volume(), write(1, length=1), {"op": "wait", "ticks": 8},
              {"op": "register_write", "index": 0, "value": 0b111, "command": 90},
              write(2, length=1)]
    result, model = run(events, contexts=1)
    assert completion_of(result, 1)["status"] == "write_fault"
    late_tag = result["egress"][LOCAL]["descriptors"][0]
    assert (late_tag["context"], late_tag["generation"]) == (0, 0)
    assert result["egress"][LOCAL]["descriptors"][1]["generation"] == 1

    result = model.run([{"op": "ack", "port": LOCAL, "tag": 0}, ack(REMOTE0, 2)])
    assert result["registers"]["dropped_acks"] == [1, 0, 0]
    assert write_completions(result) == [1]
    result = model.run([ack(REMOTE1, 2)])
    assert completion_of(result, 2)["status"] == "success"


def test_completion_due_while_the_entry_is_cleared():
    print("A's completion waits, B finds every port down")
    events = [volume(), {"op": "completion_ready", "ready": False}]
    events += [{"op": "port_ready", "port": port, "ready": False} for port in (LOCAL, REMOTE0, REMOTE1)]
    events += [write(1, length=1), {"op": "wait", "ticks": 8}, write(2, length=1)]
    result, model = run(events, contexts=2)
    assert write_completions(result) == []
    assert result["waiting"]["contexts_taken"] == 1
    result = model.run([{"op": "completion_ready", "ready": True}])
    assert completion_of(result, 1)["status"] == "write_fault"
    assert completion_of(result, 1)["failed_mask"] == 0b111
    assert completion_of(result, 2)["status"] == "invalid_namespace"
    assert result["waiting"]["contexts_taken"] == 0


def test_no_beat_of_an_old_write_after_bring_up():
    print("beats of a write issued before the fence stay off the port")
    events = [volume(quorum=1), write(1, length=2, payload=False)]
    events += [ack(port, 1, status=1) for port in (LOCAL, REMOTE0, REMOTE1)]
    events += [{"op": "register_write", "index": 0, "value": 0b010, "command": 90},
               write(2, length=1, payload=False),
               {"op": "payload", "command": 1, "count": 2},
               {"op": "payload", "command": 2, "count": 1}]
    result, _ = run(events)
    assert sent_commands(result, REMOTE0) == [1, 2]
    assert sent_beats(result, REMOTE0) == [(2, 0)]
    assert result["violations"] == []


# The checks themselves

def test_stream_check_flags_a_bad_pairing():
    print("the pairing check must fail on a bad trace")
    egress = {LOCAL: {"descriptors": [{"command": 1, "length": 1}, {"command": 2, "length": 1}],
                      "beats": [{"command": 2, "index": 0, "last": True},
                                {"command": 1, "index": 0, "last": True}],
                      "fences": []}}
    assert len(check_port_streams(egress)) == 2


def test_payload_out_of_descriptor_order_is_refused():
    print("payload given for the wrong write")
    with pytest.raises(ScenarioError):
        run([volume(), write(1, payload=False), {"op": "payload", "command": 2, "count": 1}])


def test_raw_descriptor_matches_the_write_event():
    print("raw descriptor equals the write event")
    first, _ = run([volume(), {"op": "descriptor", "data": hex(encode_write(1, 1, 5, 0, 2))},
                    {"op": "payload", "command": 1, "count": 2}])
    second, _ = run([volume(), write(1)])
    assert first["egress"] == second["egress"]


# Scenario files

@pytest.mark.parametrize("path", sorted(CASES.glob("model_*.json")), ids=lambda path: path.stem)
def test_scenario_file(path):
    print(f"scenario {path.name}")
    scenario = json.loads(path.read_text(encoding="utf-8"))
    result, _ = run(scenario["events"], contexts=scenario.get("contexts", 256))
    expect = scenario["expect"]
    for port, commands in expect.get("sent", {}).items():
        assert sent_commands(result, port) == commands, port
    for command, status in expect.get("status", {}).items():
        assert completion_of(result, int(command))["status"] == status
    if "dropped_acks" in expect:
        assert result["registers"]["dropped_acks"] == expect["dropped_acks"]
    if "port_status" in expect:
        assert result["registers"]["port_status"] == expect["port_status"]
    assert result["violations"] == []


def test_scenario_files_exist():
    assert sorted(CASES.glob("model_*.json")), "no scenario files found"


def test_order_monitor_flags_a_write_that_passes():
    print("the order monitor must flag a write sent while its block is outstanding")
    model = RfeModel()
    model.run([volume(), write(1)])
    model.ordering.clear()
    result = model.run([write(2)])
    assert any("outstanding" in problem for problem in result["violations"])
