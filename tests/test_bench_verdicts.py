# ==============================================================================
# test_bench_verdicts.py
# Bench log readers on failed, timed-out and cut runs
# ==============================================================================

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import bench_verdict  # noqa: E402

WRAPPERS = [f"rqp_tb.dut.u_part{part}.u_coef_store.u_coef{index}.u_enable_check"
            for part in range(4) for index in range(2)]
WRAPPERS += [f"rqp_tb.dut.u_part{part}.u_token_store.u_tok{index}.u_enable_check"
             for part in range(4) for index in range(2)]
WRAPPERS += ["rqp_tb.dut.u_rob.u_rob0.u_enable_check", "rqp_tb.dut.u_rob.u_rob1.u_enable_check"]

# Simulator stand-in taking FILE_LIST TOP +PLUSARG.., one behaviour a run
STUB = """#!/usr/bin/env bash
case " $* " in
  *" +test=idle "*) exec sleep 30 ;;
esac
echo "test stand-in"
case " $* " in
  *" +test=order "*) echo "order: 893 checks, 3482 failed"; echo "BENCH FAIL" ;;
  *) echo "run: 10 checks, 0 failed"; echo "BENCH PASS" ;;
esac
for index in $(seq 18); do
  echo "SRAM_ENABLE rqp_tb.dut.u_sram$index.u_enable_check enabled 100 unrequested 0"
done
echo "SCALE_LOOP rqp_tb.dut.u_scale_loop_check tokens 3 longest 7 shortest 7"
case " $* " in
  *" +test=apb "*) exit 1 ;;
esac
exit 0
"""


def bench_log(verdict="BENCH PASS", end="RUN_END exit 0", unrequested=0, longest=7):
    lines = ["test order, seed 1, clk period 0.8888 ns, reset length 40.0 ns",
             "check first set and token          ok     (68 checks)"]
    if verdict:
        lines.append(verdict)
    lines += [f"SRAM_ENABLE {path} enabled 1000 unrequested {unrequested}" for path in WRAPPERS]
    lines.append(f"SCALE_LOOP rqp_tb.dut.u_scale_loop_check tokens 13 longest {longest} shortest 7")
    if end:
        lines.append(end)
    return "\n".join(lines) + "\n"


def write_logs(folder, **logs):
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name, text in logs.items():
        path = folder / f"test={name}.log"
        path.write_text(text)
        paths.append(path)
    return paths


def script(name, *arguments, cwd=ROOT):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / name), *map(str, arguments)],
                          capture_output=True, text=True, cwd=cwd, timeout=300)


@pytest.mark.parametrize("text, reasons", [
    (bench_log(), []),
    (bench_log(verdict="order: 893 checks, 3482 failed\nBENCH FAIL"), ["BENCH FAIL"]),
    (bench_log(verdict=""), ["no BENCH PASS"]),
    (bench_log(end="RUN_END exit 1"), ["exit 1"]),
    (bench_log(verdict="", end="RUN_END timeout 600 s"), ["timed out after 600 s", "no BENCH PASS"]),
    (bench_log(end=""), ["no end of run recorded"]),
    (bench_log(verdict="ERROR: rqp_scale.sv:256: scale loop longer than 9 cycles\nBENCH PASS",
               end="RUN_END exit 1"), ["exit 1", "1 error lines"]),
    ("", ["no end of run recorded", "no BENCH PASS"]),
])
def test_verdict_reasons(text, reasons):
    assert bench_verdict.faults(text) == reasons


def test_bench_runs_check_fails_on_failed_run(tmp_path):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log(verdict="BENCH FAIL"))
    result = script("bench_verdict.py", *logs)
    assert result.returncode == 1
    assert re.search(r"^bench run: test=order +FAIL, BENCH FAIL$", result.stdout, re.M)
    assert result.stdout.rstrip().endswith(
        "bench runs check: 1 of 2 runs pass, 1 of 2 runs failed: test=order (BENCH FAIL) FAIL")

    result = script("bench_verdict.py", logs[0])
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith("bench runs check: 1 of 1 runs pass pass")


def test_sram_enable_check_fails_on_failed_run(tmp_path):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log(verdict="BENCH FAIL"))
    result = script("sram_enable_check.py", *logs)
    assert result.returncode == 1
    assert "18000 enabled cycles, 0 without a request, FAIL, run failed (BENCH FAIL)" in result.stdout
    assert result.stdout.rstrip().endswith(
        "sram enable check: 0 of 36000 enabled cycles without a request over 2 runs (limit 0), "
        "1 of 2 runs failed: test=order (BENCH FAIL) FAIL")

    result = script("sram_enable_check.py", logs[0])
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith(
        "sram enable check: 0 of 18000 enabled cycles without a request over 1 runs (limit 0) pass")


def test_sram_enable_check_fails_on_timed_out_and_missing_runs(tmp_path):
    logs = write_logs(tmp_path, stall=bench_log(verdict="", end="RUN_END timeout 600 s"))
    result = script("sram_enable_check.py", *logs, tmp_path / "test=idle.log")
    assert result.returncode == 1
    assert ("2 of 2 runs failed: test=stall (timed out after 600 s, no BENCH PASS); "
            "test=idle (log not found) FAIL") in result.stdout


def test_scale_loop_fails_on_failed_run(tmp_path):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log(verdict="BENCH FAIL"))
    result = script("scale_loop.py", *logs)
    assert result.returncode == 1
    assert "13 tokens, 7 to 7 cycles, FAIL, run failed (BENCH FAIL)" in result.stdout
    assert result.stdout.rstrip().endswith(
        "scale loop check: longest 7 cycles over 26 tokens in 2 runs (limit 9), "
        "1 of 2 runs failed: test=order (BENCH FAIL) FAIL")

    result = script("scale_loop.py", logs[0])
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith("scale loop check: longest 7 cycles over 13 tokens in 1 runs (limit 9) pass")


def test_scale_loop_fails_on_nonzero_exit(tmp_path):
    logs = write_logs(tmp_path, apb=bench_log(end="RUN_END exit 1"))
    result = script("scale_loop.py", *logs)
    assert result.returncode == 1
    assert "1 of 1 runs failed: test=apb (exit 1) FAIL" in result.stdout


@pytest.fixture
def stub_simulator(tmp_path):
    path = tmp_path / "simulator.sh"
    path.write_text(STUB)
    path.chmod(0o755)
    return path


def test_run_bench_fails_on_failed_timed_out_and_exited_runs(tmp_path, stub_simulator):
    out = tmp_path / "bench"
    result = script("run_bench.py", "--simulator", stub_simulator, "--out", out, "--timeout", 3,
                    "--runs", "test=single", "test=order", "test=idle", "test=apb")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^  test=single +BENCH PASS, ", result.stdout, re.M)
    assert result.stdout.rstrip().endswith(
        "bench runs: 1 of 4 runs pass, 3 of 4 runs failed: test=idle (timed out after 3 s, no BENCH PASS); "
        "test=apb (exit 1); test=order (BENCH FAIL) FAIL")
    assert (out / "test=idle.log").read_text().endswith("RUN_END timeout 3 s\n")
    assert (out / "test=single.log").read_text().endswith("SCALE_LOOP rqp_tb.dut.u_scale_loop_check "
                                                          "tokens 3 longest 7 shortest 7\nRUN_END exit 0\n")


def make_check(target, folder, simulator, runs, pending):
    return subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/checks.mk", target,
                           f"CHECKS_DIR={folder}", f"CHECK_SIM={simulator}", f"CHECK_RUNS={runs}",
                           f"BENCH_PENDING={pending}"],
                          capture_output=True, text=True, cwd=ROOT, timeout=300)


def test_make_checks_read_the_verdicts_of_their_runs(tmp_path, stub_simulator):
    folder = tmp_path / "checks"
    pending = tmp_path / "pending"
    pending.write_text("power_ratios_top  top's own standard cells alone: idle 15.6% of full load\n")
    for target, line in [("check-sram-enable", "sram enable check: 0 of 3600 enabled cycles"),
                         ("check-scale-loop", "scale loop check: longest 7 cycles over 6 tokens"),
                         ("check-bench-runs", "bench runs check: 1 of 2 runs pass")]:
        result = make_check(target, folder, stub_simulator, "test=single test=order", pending)
        assert result.returncode != 0, result.stdout + result.stderr
        last = result.stdout.rstrip().splitlines()[-1]
        assert last.startswith(line) and last.endswith("1 of 2 runs failed: test=order (BENCH FAIL) FAIL"), last


# ----------------------------------------------------------------------
# Failed runs carried as listed misses
# ----------------------------------------------------------------------
FIGURES = {
    "bench_verdict.py": "bench runs check: {runs} of {runs} runs pass",
    "sram_enable_check.py": "sram enable check: 0 of {cycles} enabled cycles without a request over {runs} runs (limit 0)",
    "scale_loop.py": "scale loop check: longest 7 cycles over {tokens} tokens in {runs} runs (limit 9)",
}
LEFT_OUT = "test=order failed (BENCH FAIL), listed miss, left out"


def figures(name, runs):
    return FIGURES[name].format(runs=runs, cycles=18000 * runs, tokens=13 * runs)


@pytest.mark.parametrize("name", FIGURES)
def test_listed_failing_run_is_left_out_and_passes(tmp_path, name):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log(verdict="BENCH FAIL"))
    result = script(name, *logs, "--listed-miss", "test=order")
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().endswith(f"{figures(name, 1)}, {LEFT_OUT} pass with listed miss")


@pytest.mark.parametrize("name", FIGURES)
def test_listed_run_that_passes_fails(tmp_path, name):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log())
    result = script(name, *logs, "--listed-miss", "test=order")
    assert result.returncode == 1, result.stdout
    assert result.stdout.rstrip().endswith(f"{figures(name, 2)}, listed miss test=order now passes FAIL")


@pytest.mark.parametrize("name", FIGURES)
def test_unlisted_failing_run_fails_beside_a_listed_one(tmp_path, name):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log(verdict="BENCH FAIL"),
                      apb=bench_log(end="RUN_END exit 1"))
    result = script(name, *logs, "--listed-miss", "test=order")
    assert result.returncode == 1, result.stdout
    assert f"1 of 2 runs failed: test=apb (exit 1); {LEFT_OUT} FAIL" in result.stdout.rstrip().splitlines()[-1]


@pytest.mark.parametrize("name", FIGURES)
def test_listed_run_without_a_log_fails(tmp_path, name):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log(verdict="BENCH FAIL"))
    result = script(name, *logs, "--listed-miss", "test=order", "--listed-miss", "test=reset")
    assert result.returncode == 1, result.stdout
    assert result.stdout.rstrip().endswith(f"{figures(name, 1)}, {LEFT_OUT}; listed miss test=reset matches no log FAIL")

    # A listed log that was named but never written is not a listed miss either.
    result = script(name, logs[0], tmp_path / "test=stall.log", "--listed-miss", "test=stall")
    assert result.returncode == 1, result.stdout
    assert result.stdout.rstrip().endswith("test=stall (log not found); listed miss test=stall matches no log FAIL")


def test_events_of_listed_run_are_not_counted(tmp_path):
    logs = write_logs(tmp_path, single=bench_log(), order=bench_log(verdict="BENCH FAIL", unrequested=3, longest=12))

    result = script("sram_enable_check.py", *logs, "--listed-miss", "test=order")
    assert result.returncode == 0, result.stdout
    assert "test=order.log: 18000 enabled cycles, 54 without a request, run failed (BENCH FAIL), listed miss, left out" \
        in result.stdout
    assert "cycles enabled without a request" not in result.stdout
    assert result.stdout.rstrip().endswith(f"{figures('sram_enable_check.py', 1)}, {LEFT_OUT} pass with listed miss")

    result = script("scale_loop.py", *logs, "--listed-miss", "test=order")
    assert result.returncode == 0, result.stdout
    assert "test=order.log: 13 tokens, 7 to 12 cycles, run failed (BENCH FAIL), listed miss, left out" in result.stdout
    assert result.stdout.rstrip().endswith(f"{figures('scale_loop.py', 1)}, {LEFT_OUT} pass with listed miss")


def test_run_bench_leaves_out_listed_run(tmp_path, stub_simulator):
    out = tmp_path / "bench"
    result = script("run_bench.py", "--simulator", stub_simulator, "--out", out,
                    "--runs", "test=single", "test=order", "--listed-miss", "test=order")
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^  test=order +FAIL, BENCH FAIL, listed miss, ", result.stdout, re.M)
    assert result.stdout.rstrip().endswith(f"bench runs: 1 of 1 runs pass, {LEFT_OUT} pass with listed miss")

    result = script("run_bench.py", "--simulator", stub_simulator, "--out", out,
                    "--runs", "test=single", "--listed-miss", "test=single")
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("bench runs: 1 of 1 runs pass, listed miss test=single now passes FAIL")


def test_make_checks_take_listed_misses_from_pending_rows(tmp_path, stub_simulator):
    folder = tmp_path / "checks"
    pending = tmp_path / "pending"
    pending.write_text("power_ratios_top  top's own standard cells alone: idle 15.6% of full load\n"
                       "bench_order  the order run ends in BENCH FAIL in the project's simulator\n")
    for target, line in [("check-sram-enable", "sram enable check: 0 of 1800 enabled cycles"),
                         ("check-scale-loop", "scale loop check: longest 7 cycles over 3 tokens"),
                         ("check-bench-runs", "bench runs check: 1 of 1 runs pass")]:
        result = make_check(target, folder, stub_simulator, "test=single test=order", pending)
        assert result.returncode == 0, result.stdout + result.stderr
        last = result.stdout.rstrip().splitlines()[-1]
        assert last.startswith(line) and last.endswith(f"{LEFT_OUT} pass with listed miss"), last

    # A run left out of CHECK_RUNS is not listed.
    result = make_check("check-scale-loop", folder, stub_simulator, "test=single", pending)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("over 3 tokens in 1 runs (limit 9) pass")
