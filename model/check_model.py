# Lacebark-TCE model tolerance check

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lacebark_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# A firing's samples lag their valid edges by 0.375 to 0.625 core cycles on average, which
# leaves up to 4.1 du around the mean lag in the common delay. Interpolation on the shifted
# power and the truncating divide add up to 6 du for echoes of 600 LSB and more, and weaker
# echoes interpolate more coarsely.
DELAY_TOLERANCE = 20
GAIN_TOLERANCE = 2
PHASE_TOLERANCE = 2


def fields(word):
    return model.sign_extend(word >> 16, 16), (word >> 8) & 0xFF, model.sign_extend(word, 8)


def has_echo(inputs, element):
    # Report whether any enabled channel saw a nonzero sample of this element
    mask = inputs["registers"].channel_mask
    for index, timing in enumerate(inputs["timing"]):
        if (timing >> 16) & 0xFF != element:
            continue
        for word in inputs["samples"][model.WINDOW * index:model.WINDOW * (index + 1)]:
            for channel in range(model.CHANNELS):
                if (mask >> channel) & 1 and (word >> (24 * channel)) & 0xFFFFFF:
                    return True
    return False


def check_case(directory):
    name = os.path.basename(directory)
    failures = []
    inputs = model.load_case(directory)
    result = model.run_case(inputs)

    # Compare the stored expectations with a fresh run
    stored = {
        "expect_cor.hex": result["corrections"],
        "expect_fold.hex": [word for law in result["fold"] for word in law],
        "expect_commit.hex": result["commit"],
    }
    for file_name, words in stored.items():
        if model.read_hex(os.path.join(directory, file_name), 32) != words:
            failures.append(f"{name}: {file_name} differs from the model, run gen_cases.py")

    # Compare each fitted correction with the planted one
    truth = model.read_hex(os.path.join(directory, "truth.hex"), 32)
    if len(truth) != 256:
        failures.append(f"{name}: truth.hex has {len(truth)} lines")
        return failures
    fitted_delays = []
    planted_delays = set()
    for element, entry in result["elements"].items():
        fitted = fields(entry["word"])
        planted = fields(truth[element])
        delay_error = fitted[0] - planted[0]
        gain_error = fitted[1] - planted[1]
        phase_error = (fitted[2] - planted[2] + 128) % 256 - 128
        echo = has_echo(inputs, element)
        if echo:
            fitted_delays.append(fitted[0])
            planted_delays.add(planted[0])
        print(f"  {name:12s} element {element:3d}  fitted {fitted[0]:6d} du {fitted[1]:3d} {fitted[2]:4d}"
              f"  truth {planted[0]:6d} du {planted[1]:3d} {planted[2]:4d}"
              f"  error {delay_error:+4d} du {gain_error:+3d} {phase_error:+3d}"
              f"{'  no signal' if entry['no_signal'] else ''}")
        if entry["no_signal"] == echo:
            failures.append(f"{name}: element {element} no-signal flag {entry['no_signal']} with echo {echo}")
        if abs(delay_error) > DELAY_TOLERANCE:
            failures.append(f"{name}: element {element} delay off by {delay_error} du")
        if abs(gain_error) > GAIN_TOLERANCE:
            failures.append(f"{name}: element {element} gain off by {gain_error}")
        if abs(phase_error) > PHASE_TOLERANCE:
            failures.append(f"{name}: element {element} phase off by {phase_error}")

    # Elements with one planted delay must fit one delay, whatever their sampling phase
    if len(fitted_delays) > 1 and len(planted_delays) == 1:
        spread = max(fitted_delays) - min(fitted_delays)
        print(f"  {name:12s} fitted delays spread over {spread} du")
        if spread > DELAY_TOLERANCE:
            failures.append(f"{name}: fitted delays spread over {spread} du")
    return failures


def main():
    print(f"tolerance: delay {DELAY_TOLERANCE} du, gain {GAIN_TOLERANCE} LSB, phase {PHASE_TOLERANCE} LSB")
    names = sorted(entry for entry in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, entry)))
    if not names:
        print("FAIL: no cases in tests/cases")
        return 1
    failures = []
    for name in names:
        print(f"case {name}")
        failures += check_case(os.path.join(CASES, name))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(names)} cases, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
