import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import views_arcs as arcs  # noqa: E402

# A block in the form write_timing_model gives it: one clock, an input with
# both checks, an input with setup only and an output with a load table.
MODEL = """library (block_TT) {
  comment                        : "";
  time_unit                      : "1ps";

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  4.00000,  10.00000");
  }
  cell ("block") {
    area : 10.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.0000;
    pin("data[0]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("22.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.00000");
        }
        fall_constraint(scalar) {
          values("-82.00000");
        }
      }
    }
    }
    pin("valid") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-60.00000");
        }
        fall_constraint(scalar) {
          values("-61.00000");
        }
      }
    }
    pin("result") {
      direction : output;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  4.00000,  10.00000");
          values("300.00000,306.00000,318.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  4.00000,  10.00000");
          values("10.00000,20.00000,40.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  4.00000,  10.00000");
          values("310.00000,316.00000,328.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  4.00000,  10.00000");
          values("10.00000,20.00000,40.00000");
        }
      }
    }
  }

}
"""

CONSTRAINTS = """create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 28.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {data[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {result}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {result}]
set_load -pin_load 5.0000 [get_ports {result}]
"""

ARRIVAL = "clk 200.0\n"

FLAT = """# port setup_rise setup_fall hold_rise hold_fall
data[0] 100.000 101.000 30.000 31.000
valid 150.000 151.000 12.000 13.000
result 40.000 41.000 70.000 75.000
"""

CLOCK = {"period": 1000.0, "setup": 28.0, "hold": 8.0}


def generate(model=MODEL, constraints=CONSTRAINTS, flat=FLAT, other_loads=None):
    root, early = arcs.read_liberty(model), arcs.read_liberty(model)
    clocks, budgets, loads = arcs.read_constraints(constraints)
    others = {load: arcs.read_flat(text) for load, text in (other_loads or {}).items()}
    changes = arcs.derate(root, early, clocks, budgets, loads, arcs.read_arrivals(ARRIVAL), arcs.read_flat(flat), others)
    arcs.label(root, early, "scripts/views_arcs.py")
    return root, early, changes


def scalar(root, port, timing_type, transition):
    cell = root.groups("library")[0].groups("cell")[0]
    table = arcs.constraint(arcs.pins(cell)[port], "clk", timing_type, transition)
    return arcs.table_values(table)[1][0]


def delay_at(root, port, transition, load):
    cell = root.groups("library")[0].groups("cell")[0]
    group = arcs.timing_group(arcs.pins(cell)[port], "clk", "rising_edge")
    index, values = arcs.table_values(group.groups(f"cell_{transition}")[0])
    return arcs.interpolate(index, values, load)


# A parent applies the budgets from the mean arrival. These are its slacks,
# as in scripts/views_check.tcl, worked out by hand.

def parent_input_setup(arc, budget=400.0, arrival=200.0):
    return CLOCK["period"] - CLOCK["setup"] - (budget + arrival) - arc


def parent_input_hold(arc, budget=0.0, arrival=200.0):
    return (budget + arrival) - arc - CLOCK["hold"]


def parent_output_setup(delay, budget=375.0, arrival=200.0):
    return CLOCK["period"] - CLOCK["setup"] - (budget - arrival) - delay


def parent_output_hold(delay, budget=0.0, arrival=200.0):
    return delay + (budget - arrival) - CLOCK["hold"]


def test_unchanged_text_is_written_back_as_read():
    assert arcs.write_liberty(arcs.read_liberty(MODEL)) == MODEL


def test_input_checks_give_the_flat_slack_in_a_parent():
    root, early, _ = generate()
    for tree in (root, early):
        assert parent_input_setup(scalar(tree, "data[0]", "setup_rising", "rise")) == pytest.approx(100.0, abs=1e-4)
        assert parent_input_setup(scalar(tree, "data[0]", "setup_rising", "fall")) == pytest.approx(101.0, abs=1e-4)
        assert parent_input_hold(scalar(tree, "data[0]", "hold_rising", "rise")) == pytest.approx(30.0, abs=1e-4)
        assert parent_input_hold(scalar(tree, "data[0]", "hold_rising", "fall")) == pytest.approx(31.0, abs=1e-4)


def test_missing_hold_check_is_added():
    root, _, _ = generate()
    assert parent_input_hold(scalar(root, "valid", "hold_rising", "rise")) == pytest.approx(12.0, abs=1e-4)
    assert parent_input_hold(scalar(root, "valid", "hold_rising", "fall")) == pytest.approx(13.0, abs=1e-4)
    assert arcs.read_liberty(arcs.write_liberty(root))


def test_outputs_late_for_setup_and_early_for_hold():
    root, early, changes = generate()
    # The parent's timer adds the pin's 0.5 fF to the 5 fF of the constraints.
    for transition, setup, hold in (("rise", 40.0, 70.0), ("fall", 41.0, 75.0)):
        late_delay = delay_at(root, "result", transition, 5.5)
        early_delay = delay_at(early, "result", transition, 5.5)
        assert parent_output_setup(late_delay) == pytest.approx(setup, abs=1e-4)
        assert parent_output_hold(early_delay) == pytest.approx(hold, abs=1e-4)
        assert early_delay < late_delay
    # The table keeps its slope in load.
    assert delay_at(root, "result", "rise", 10.0) - delay_at(root, "result", "rise", 1.0) == pytest.approx(18.0, abs=1e-4)
    assert len(changes[("output", "hold")]) == 2


def test_outputs_follow_flat_timing_at_further_loads():
    # Flat delay grows 3 ps/fF late and 2.5 ps/fF early, where the driver's
    # table gives 2 ps/fF. The fall has no figure at the further loads.
    other_loads = {1.0: "result 52.000 none 60.000 none\n", 20.0: "result -5.000 none 107.500 none\n"}
    root, early, _ = generate(other_loads=other_loads)
    for load, setup, hold in ((1.5, 52.0, 60.0), (5.5, 40.0, 70.0), (20.5, -5.0, 107.5), (40.0, -63.5, 156.25)):
        assert parent_output_setup(delay_at(root, "result", "rise", load)) == pytest.approx(setup, abs=1e-3)
        assert parent_output_hold(delay_at(early, "result", "rise", load)) == pytest.approx(hold, abs=1e-3)
    assert parent_output_setup(delay_at(root, "result", "fall", 5.5)) == pytest.approx(41.0, abs=1e-4)
    assert delay_at(root, "result", "fall", 10.0) - delay_at(root, "result", "fall", 1.0) == pytest.approx(18.0, abs=1e-4)


def test_nominal_load_stays_exact_where_flat_bends():
    other_loads = {1.0: "result 45.000 none 60.000 none\n", 20.0: "result -30.000 none 120.000 none\n"}
    root, early, _ = generate(other_loads=other_loads)
    assert parent_output_setup(delay_at(root, "result", "rise", 5.5)) == pytest.approx(40.0, abs=1e-4)
    assert parent_output_hold(delay_at(early, "result", "rise", 5.5)) == pytest.approx(70.0, abs=1e-4)


def test_models_name_their_generator_and_role():
    root, early, _ = generate()
    late_text, early_text = arcs.write_liberty(root), arcs.write_liberty(early)
    assert late_text.startswith("library (block_TT) {")
    assert early_text.startswith("library (block_TT_early) {")
    assert "by scripts/views_arcs.py; late arcs" in late_text
    assert "by scripts/views_arcs.py; early clock to output" in early_text


def test_interpolation_extrapolates_past_the_ends():
    assert arcs.interpolate([1.0, 4.0, 10.0], [300.0, 306.0, 318.0], 0.0) == pytest.approx(298.0)
    assert arcs.interpolate([1.0, 4.0, 10.0], [300.0, 306.0, 318.0], 13.0) == pytest.approx(324.0)
    assert arcs.interpolate([1.0, 4.0, 10.0], [300.0, 306.0, 318.0], 5.0) == pytest.approx(308.0)


def test_output_timed_flat_without_arc_fails():
    root = arcs.read_liberty(MODEL)
    pin = arcs.pins(root.groups("library")[0].groups("cell")[0])["result"]
    pin.items = [item for item in pin.items if not isinstance(item, arcs.Group)]
    with pytest.raises(arcs.ArcError, match="output result is timed flat but the model has no arc"):
        generate(model=arcs.write_liberty(root))


def test_falling_edge_arc_fails():
    with pytest.raises(arcs.ArcError, match="port result has a falling_edge arc from clk"):
        generate(model=MODEL.replace("timing_type : rising_edge;", "timing_type : falling_edge;"))


def test_flat_port_missing_from_model_fails():
    with pytest.raises(arcs.ArcError, match="have no pin in the model"):
        generate(flat=FLAT + "ghost 1.000 1.000 1.000 1.000\n")


def test_port_without_budget_fails():
    constraints = "\n".join(line for line in CONSTRAINTS.splitlines() if "{valid}" not in line)
    with pytest.raises(arcs.ArcError, match="port valid is timed flat but has no budget"):
        generate(constraints=constraints)


def test_budget_by_transition_is_refused():
    constraints = CONSTRAINTS + "set_input_delay 5.0000 -clock [get_clocks {clk}] -rise -max [get_ports {valid}]\n"
    with pytest.raises(arcs.ArcError, match="port delay not understood"):
        generate(constraints=constraints)


def test_arc_from_another_clock_fails():
    setup = 'related_pin : "clk";\n        timing_type : setup_rising;\n        rise_constraint(scalar) {\n          values("-60'
    assert setup in MODEL
    with pytest.raises(arcs.ArcError, match="port valid has a setup_rising arc from ring_clk"):
        generate(model=MODEL.replace(setup, setup.replace('"clk"', '"ring_clk"')))


def test_clock_without_uncertainty_fails():
    constraints = CONSTRAINTS.replace("set_clock_uncertainty -hold 8.0000 clk\n", "")
    with pytest.raises(arcs.ArcError, match="clock clk has no hold"):
        generate(constraints=constraints)
