import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mpp_model import (COST_MAX, HOLD, BlockResult, MppModel, cost,
                       fallback_rate, forward, inverse, midpoint_rate,
                       pack_pixels, quantize, reconstruct, residual_width)

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


# quantizer, rounded half away from zero
check("q step 0 keeps 2046", quantize(2046, 0), 2046)
check("q step 0 keeps -2046", quantize(-2046, 0), -2046)
check("q 1 at step 1", quantize(1, 1), 1)
check("q -1 at step 1", quantize(-1, 1), -1)
check("q 3 at step 1", quantize(3, 1), 2)
check("q -3 at step 1", quantize(-3, 1), -2)
check("q 1 at step 2", quantize(1, 2), 0)
check("q 2 at step 2", quantize(2, 2), 1)
check("q -2 at step 2", quantize(-2, 2), -1)
check("q 5 at step 2", quantize(5, 2), 1)
check("q 6 at step 2", quantize(6, 2), 2)
check("q -6 at step 2", quantize(-6, 2), -2)
check("q 511 at step 10", quantize(511, 10), 0)
check("q 512 at step 10", quantize(512, 10), 1)
check("q -512 at step 10", quantize(-512, 10), -1)
check("q 1023 at step 10", quantize(1023, 10), 1)
check("q 2046 at step 15", quantize(2046, 15), 0)
check("q -2046 at step 11", quantize(-2046, 11), -1)

# reconstruction clamps
check("recon over range", reconstruct(0, 1, 10, 1023), 1023)
check("recon under range", reconstruct(1023, -1, 10, 1023), 0)
check("recon chroma top", reconstruct(2047, 1, 1, 2047), 2047)
check("recon plain", reconstruct(512, -28, 2, 1023), 400)

# forward conversion at the corners
check("fwd red", forward((1023, 0, 0)), (255, 2047, 513))
check("fwd blue", forward((0, 0, 1023)), (255, 1, 513))
check("fwd green", forward((0, 1023, 0)), (511, 1024, 2047))
check("fwd magenta", forward((1023, 0, 1023)), (511, 1024, 1))
check("fwd grey", forward((512, 512, 512)), (512, 1024, 1024))
check("fwd white", forward((1023, 1023, 1023)), (1023, 1024, 1024))

# inverse conversion with the rgb clamp
check("inv clamp high", inverse((1023, 2047, 2047)), (1023, 1023, 1))
check("inv clamp low", inverse((0, 1, 1)), (1, 0, 1023))

# round trip over a coarse grid and all corners
round_trip_errors = 0
levels = list(range(0, 1024, 31)) + [1, 1022, 1023]
for red in levels:
    for green in levels:
        for blue in levels:
            if inverse(forward((red, green, blue))) != (red, green, blue):
                round_trip_errors += 1
check("round trip", round_trip_errors, 0)

# residual widths
check("width 0", residual_width(0), 0)
check("width -1", residual_width(-1), 1)
check("width 1", residual_width(1), 2)
check("width -2", residual_width(-2), 2)
check("width 2", residual_width(2), 3)
check("width 1023", residual_width(1023), 11)
check("width -1024", residual_width(-1024), 11)
check("width 2046", residual_width(2046), 12)
check("width -2047", residual_width(-2047), 12)

# widths at each power of two and its neighbours
for k in range(11):
    power = 1 << k
    check("width -2^%d" % k, residual_width(-power), k + 1)
    check("width 2^%d" % k, residual_width(power), k + 2)
    check("width 2^%d - 1" % k, residual_width(power - 1), k + 1 if k else 0)
    check("width -2^%d - 1" % k, residual_width(-power - 1), k + 2)


def fits(value, bits):
    if bits == 0:
        return value == 0
    return -(1 << (bits - 1)) <= value <= (1 << (bits - 1)) - 1


# midpoint rate at both ends
check("rate of zeros", midpoint_rate([0] * 48), 12)
check("rate at most", midpoint_rate([2046, -2046, 2046] * 16), 588)
span = list(range(-4, 4)) * 2
for component in range(3):
    residuals = [0] * 48
    for p in range(16):
        residuals[3 * p + component] = span[p]
    check("rate of -4..3 in component %d" % component,
          midpoint_rate(residuals), 52 + 8)

# fallback rate table
for step, bits in ((0, 11), (1, 11), (2, 10), (3, 9), (4, 8), (5, 7),
                   (6, 6), (7, 5), (8, 4), (9, 3), (10, 2), (11, 0),
                   (12, 0), (15, 0)):
    check("fallback rate step %d" % step, fallback_rate(step), 48 * bits)

# fallback bits against the rule, and the largest residuals at each step
for step in range(16):
    bits = 11 if step == 0 else (12 - step if step <= 10 else 0)
    check("fallback bits step %d" % step, fallback_rate(step), 48 * bits)
    largest = 1023 if step == 0 else (1023 + (1 << (step - 1))) >> step
    check("q of 1023 at step %d" % step, quantize(1023, step), largest)
    check("q of -1023 at step %d" % step, quantize(-1023, step), -largest)
    check("+q_max fits at step %d" % step, fits(largest, bits), True)
    check("-q_max fits at step %d" % step, fits(-largest, bits), True)
    if step <= 10:
        check("+q_max needs every bit at step %d" % step,
              fits(largest, bits - 1), False)

# cost saturation
check("cost plain", cost(100, 10, 50), 600)
check("cost just below", cost(75, 4095, 256), 1048395)
check("cost at limit", cost(255, 4095, 256), COST_MAX)
check("cost one over", cost(256, 4095, 256), COST_MAX)
check("cost largest", cost(49104, 4095, 588), COST_MAX)

# flat block (600, 400, 200) at step 2 from the midpoint
lambdas = list(range(1, 17))
flat = BlockResult([(600, 400, 200)] * 16, (512, 512, 512), 2, False, 4,
                   lambdas, 1023)
check("flat rgb residuals", flat.rgb_residuals[:3], [22, -28, -78])
check("flat rgb samples", flat.rgb_samples[:3], [600, 400, 200])
check("flat rgb rate", flat.rgb_rate, 332)
check("flat rgb cost", flat.rgb_cost, 3 * 332)
check("flat ycocg residuals", flat.ycocg_residuals[:3], [-28, 100, 0])
check("flat ycocg rate", flat.ycocg_rate, 236)
check("flat ycocg cost", flat.ycocg_cost, 3 * 236)
check("flat fallback residuals", flat.fallback_residuals[:3], [6, -7, -20])
check("flat fallback samples", flat.fallback_samples[:3], [608, 400, 192])
check("flat fallback cost", flat.fallback_cost, 16 * 16 + 5 * 384)
limited = BlockResult([(600, 400, 200)] * 16, (512, 512, 512), 2, False, 4,
                      lambdas, 300)
check("rgb yields over limit", (limited.rgb_yield, limited.rgb_cost),
      (1, COST_MAX))
check("ycocg stays under limit", limited.ycocg_yield, 0)


# one block through the port model
def idle():
    return {"rst_n": 1, "src_valid": 0, "src_sop": 0, "src_cfg": 0,
            "src_slice_start": 0, "src_data": 0, "row_valid": 0,
            "row_sop": 0, "row_slice_start": 0, "row_data": 0,
            "rc_valid": 0, "rc_step": 0, "rc_force": 0}


stimulus = [dict(idle(), rst_n=0), dict(idle(), rst_n=0)]
beat0 = sum(lam << (12 * j) for j, lam in enumerate(lambdas[:10]))
beat1 = (sum(lam << (12 * j) for j, lam in enumerate(lambdas[10:]))
         | (128 << 72) | (4 << 88) | (1023 << 96))
stimulus.append(dict(idle(), src_valid=1, src_sop=1, src_cfg=1,
                     src_data=beat0))
stimulus.append(dict(idle(), src_valid=1, src_cfg=1, src_data=beat1))
c0 = len(stimulus)
for beat in range(4):
    stimulus.append(dict(idle(), src_valid=1, src_sop=int(beat == 0),
                         src_slice_start=int(beat == 0),
                         src_data=pack_pixels([(600, 400, 200)] * 4)))
stimulus[c0 + 1].update(rc_valid=1, rc_step=2)
stimulus += [idle() for _ in range(24)]

model = MppModel(6)
shown = [model.step(cycle) for cycle in stimulus]
valid_cycles = [t for t, out in enumerate(shown) if out["md_valid"] == 1]
check("md_valid from c8 to c15", valid_cycles,
      list(range(c0 + 8, c0 + 16)))
check("md_sop at c8", shown[c0 + 8]["md_sop"], 1)
cost_cycles = [t for t, out in enumerate(shown) if out["md_cost_valid"] == 1]
check("md_cost_valid at c18", cost_cycles, [c0 + 18])
check("rgb cost at port", shown[c0 + 18]["md_rgb_cost"], 996)
check("first rgb lanes", shown[c0 + 8]["md_rgb_sample"] & 0x3FFFFFFF,
      600 | 400 << 10 | 200 << 20)
check("fallback residual lane 1",
      (shown[c0 + 8]["md_fallback_residual"] >> 12) & 0xFFF, (-7) & 0xFFF)
check("samples unknown before use", shown[c0 + 7]["md_rgb_sample"], None)
check("samples held after use", shown[c0 + 17]["md_rgb_sample"],
      shown[c0 + 15]["md_rgb_sample"])
check("no error", shown[-1]["md_error"], 0)
check("hold marker", repr(HOLD), "HOLD")


# a packet that is not taken clears the configuration, and blocks are dropped
# with md_error[1] until a legal packet comes
def first_beat():
    return dict(idle(), src_valid=1, src_sop=1, src_cfg=1, src_data=beat0)


def packet(width):
    second = (width << 72) | (4 << 88) | (1023 << 96)
    return [first_beat(), dict(idle(), src_valid=1, src_cfg=1,
                               src_data=second)]


def block(slice_start=0):
    beats = [dict(idle(), src_valid=1, src_sop=int(beat == 0),
                  src_slice_start=int(beat == 0 and slice_start),
                  src_data=pack_pixels([(600, 400, 200)] * 4))
             for beat in range(4)]
    beats[1].update(rc_valid=1, rc_step=2)
    return beats + [idle() for _ in range(4)]


def outputs_after(lost):
    stimulus = [dict(idle(), rst_n=0), dict(idle(), rst_n=0)]
    stimulus += packet(128) + block(1) + lost
    starts = [len(stimulus)]
    stimulus += block() + packet(128)
    starts.append(len(stimulus))
    stimulus += block() + [idle() for _ in range(24)]
    model = MppModel(8)
    shown = [model.step(cycle) for cycle in stimulus]
    return [shown[c0 + 9]["md_sop"] for c0 in starts], shown[-1]["md_error"]


check("illegal width drops the next block", outputs_after(packet(100)),
      ([0, 1], 2))
check("missing second beat drops the next block",
      outputs_after([first_beat(), idle()]), ([0, 1], 3))
check("block beat as second beat drops the next block",
      outputs_after([first_beat(), dict(idle(), src_valid=1)]), ([0, 1], 3))
check("legal packet keeps the next block", outputs_after(packet(136)),
      ([1, 1], 0))

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
