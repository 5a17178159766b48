import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")


def test_committed_aborts_run_matches_the_model(tmp_path):
    # the committed files must follow the model; regenerate after a model change
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "generate.py"),
                             "--check", "--out", str(tmp_path), "aborts"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "same as tests/cases" in result.stdout


def test_model_runs_a_case_folder():
    result = subprocess.run([sys.executable, "-m", "model.bdm", "--case",
                             os.path.join(ROOT, "tests", "cases", "short_spans")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "expected.hex matches" in result.stdout
