# ============================================================================
# test_model.py : reference model against its written cases
# ============================================================================

import importlib.util
import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

_spec = importlib.util.spec_from_file_location("satl_model", ROOT / "model" / "satl_model.py")
model = importlib.util.module_from_spec(_spec)
sys.modules["satl_model"] = model
_spec.loader.exec_module(model)


def load(name):
    return json.loads((CASES / name).read_text())


def hex_bytes(text):
    return bytes.fromhex(text)


def words(values):
    return [f"{value:08x}" for value in values]


def ending(description):
    registers = description.get("registers")
    return model.Ending(
        kind=description["kind"],
        registers=model.Registers(**registers) if registers else None,
        scsi_status=description.get("scsi_status", model.GOOD),
        sense=tuple(description.get("sense", (0, 0, 0))),
    )


# ----------------------------------------------------------------------------
# Checks, one for each case type
# ----------------------------------------------------------------------------


def describe(outcome):
    if outcome.action in ("status", "response"):
        return {"action": outcome.action, "iu": outcome.iu.hex()}
    if outcome.action == "forward":
        return {"action": "forward", "packet": words(outcome.packet)}
    result = {"action": outcome.action, "port": outcome.port, "kind": outcome.kind,
              "length": outcome.length}
    if outcome.action == "non_queued":
        result["ck_cond"] = outcome.ck_cond
    if outcome.taskfile is not None:
        result["fis"] = words(outcome.taskfile.fis())
    return result


def check_translation(case):
    outcome = model.translate(
        hex_bytes(case["iu"]),
        stream=case.get("stream"),
        ncq_tag=case.get("ncq_tag", 0),
        ports_ready=tuple(case.get("ports_ready", (True, True))),
    )
    expect = dict(case["expect"])
    if "iu" in expect:
        expect["iu"] = hex_bytes(expect["iu"]).hex()
    assert describe(outcome) == expect, case["name"]


def check_status(case):
    produced = model.status_iu(case["tag"], ending(case["ending"]))
    assert produced == hex_bytes(case["expect"]), case["name"]


def check_response(case):
    produced = model.response_iu(case["tag"], case["code"])
    assert produced == hex_bytes(case["expect"]), case["name"]


def check_unmap(case):
    trim = model.trim_list(hex_bytes(case["list"]), case["list_length"])
    expect = case["expect"]

    if "iu" in expect:
        assert trim.ending is not None, case["name"]
        assert model.status_iu(case["tag"], trim.ending) == hex_bytes(expect["iu"]), case["name"]
        return

    assert trim.ending is None, case["name"]
    if "entries" in expect:
        assert [list(entry) for entry in trim.entries] == expect["entries"], case["name"]
    if "entry_count" in expect:
        assert len(trim.entries) == expect["entry_count"], case["name"]
        assert list(trim.entries[-1]) == expect["last_entry"], case["name"]
    assert trim.blocks == expect["blocks"], case["name"]
    assert words(trim.taskfile().fis()) == expect["fis"], case["name"]

    # expected data is given up to its last non-zero byte, and zero after it
    data = trim.data()
    assert len(data) == expect["data_length"], case["name"]
    prefix = hex_bytes(expect.get("data", ""))
    assert data[:len(prefix)] == prefix, case["name"]
    if "data" in expect:
        assert not any(data[len(prefix):]), case["name"]


CHECKS = {
    "translation": check_translation,
    "status": check_status,
    "response": check_response,
    "unmap": check_unmap,
}


def check(case):
    CHECKS[case["type"]](case)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

CASE_FILES = ["model_translation.json", "model_status.json", "model_unmap.json"]
CASES_ALL = [case for name in CASE_FILES for case in load(name)]


@pytest.mark.parametrize("case", CASES_ALL, ids=[case["name"] for case in CASES_ALL])
def test_case(case):
    check(case)


# Each negative case carries one wrong expected byte, so the check must fail.
NEGATIVE = load("model_negative.json")


@pytest.mark.parametrize("case", NEGATIVE, ids=[case["name"] for case in NEGATIVE])
def test_wrong_expectation_fails(case):
    with pytest.raises(AssertionError):
        check(case)


def test_worked_unmap_example_present():
    names = [case["name"] for case in load("model_unmap.json")]
    assert "One descriptor of 200,000 blocks gives four TRIM entries" in names
