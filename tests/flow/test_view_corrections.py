"""flow/common/view_corrections.py on a two-pin view written in the form that
write_timing_model uses, against figures worked out by hand."""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / 'flow' / 'common' / 'view_corrections.py'

MODEL = '''library (blk_SS) {
  cell ("blk") {
    pin("din") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("40.00000");
        }
        fall_constraint(scalar) {
          values("42.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-30.00000");
        }
        fall_constraint(scalar) {
          values("-28.00000");
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.00000,  6.00000");
          values("96.00000,104.00000");
        }
        rise_transition(template_1) {
          index_1("2.00000,  6.00000");
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          index_1("2.00000,  6.00000");
          values("90.00000,98.00000");
        }
        fall_transition(template_1) {
          index_1("2.00000,  6.00000");
          values("9.00000,19.00000");
        }
      }
    }
  }
}'''

# period 1000; din: setup constraint 1000 - 1010 = -10 (the model's larger is
# -28, so +18), hold constraint 50 (larger 42, so +8); dout at 4 fF: rise 100,
# fall 94; late arrival 1000 - 895 = 105 = 1.05 x 100 (scale 1.0), early
# arrival 80.75 = 0.95 x 94 x 0.904... so that 0.95 x 0.9043 x 94 = 80.75
PORTS = '''input din 1010.0 -50.0
output dout 895.0 80.75
'''


def run(tmp_path, model=MODEL, ports=PORTS):
    (tmp_path / 'model.lib').write_text(model)
    (tmp_path / 'ports').write_text(ports)
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(tmp_path / 'model.lib'), str(tmp_path / 'ports'), '1000', '4',
         '0.95', '1.05', str(tmp_path / 'out.lib'), str(tmp_path / 'out.min.lib')],
        capture_output=True, text=True)


def values(text, pin, group, kind):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f'timing_type : {kind};'):]
    block = block[block.index(group):]
    start = block.index('values("') + len('values("')
    return [float(x) for x in block[start:block.index('")', start)].split(',')]


def test_corrections(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    late = (tmp_path / 'out.lib').read_text()
    early = (tmp_path / 'out.min.lib').read_text()
    assert late.startswith('library (blk_SS) {')
    assert early.startswith('library (blk_SS_min) {')
    for text in (late, early):
        assert values(text, 'din', 'rise_constraint', 'setup_rising') == pytest.approx([-12.0])
        assert values(text, 'din', 'fall_constraint', 'setup_rising') == pytest.approx([-10.0])
        assert values(text, 'din', 'rise_constraint', 'hold_rising') == pytest.approx([48.0])
        assert values(text, 'din', 'fall_constraint', 'hold_rising') == pytest.approx([50.0])
        # transitions stay as the model wrote them
        assert values(text, 'dout', 'rise_transition', 'rising_edge') == pytest.approx([10.0, 20.0])
    assert values(late, 'dout', 'cell_rise', 'rising_edge') == pytest.approx([96.0, 104.0])
    assert values(late, 'dout', 'cell_fall', 'rising_edge') == pytest.approx([90.0, 98.0])
    scale = 80.75 / (0.95 * 94.0)
    assert values(early, 'dout', 'cell_fall', 'rising_edge') == pytest.approx([90.0 * scale, 98.0 * scale])
    assert values(early, 'dout', 'cell_rise', 'rising_edge') == pytest.approx([96.0 * scale, 104.0 * scale])


def test_port_without_path_keeps_the_model(tmp_path):
    result = run(tmp_path, ports='input din INF -INF\noutput dout 895.0 80.75\n')
    assert result.returncode == 0, result.stderr
    late = (tmp_path / 'out.lib').read_text()
    assert values(late, 'din', 'fall_constraint', 'setup_rising') == pytest.approx([-28.0])
    assert '2 port figures without a path' in result.stdout


@pytest.mark.parametrize('ports', ['input din 1010.0\n', 'input din fast -50.0\n', 'wire din 1.0 2.0\n', ''])
def test_bad_ports_fail(tmp_path, ports):
    result = run(tmp_path, ports=ports)
    assert result.returncode != 0
    assert 'view_corrections:' in result.stderr
    assert not (tmp_path / 'out.lib').exists()


def test_load_outside_the_table_fails(tmp_path):
    result = run(tmp_path, model=MODEL.replace('2.00000,  6.00000', '5.00000,  6.00000'))
    assert result.returncode != 0
    assert 'outside the table' in result.stderr
