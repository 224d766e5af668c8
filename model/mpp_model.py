SAMPLE_MAX = 1023
CHROMA_MAX = 2047
CHROMA_OFFSET = 1024
COST_MAX = (1 << 20) - 1
PIXELS = 16
SAMPLES = 48

RGB_MIDPOINT = (512, 512, 512)
YCOCG_LIMITS = (SAMPLE_MAX, CHROMA_MAX, CHROMA_MAX)

# bits per sample of the fallback path, by fallback step
FALLBACK_BITS = (11, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 0, 0, 0, 0, 0)


# An expected output is an int, None where the specification leaves the value
# undefined, or HOLD where the value is unknown but must not change from the
# previous cycle.
class Hold:
    def __repr__(self):
        return "HOLD"


HOLD = Hold()

CONTROL_FIELDS = ("md_valid", "md_sop", "md_cost_valid",
                  "md_rgb_yield", "md_ycocg_yield", "md_error")
SAMPLE_FIELDS = ("md_rgb_sample", "md_ycocg_sample", "md_fallback_sample")
RESIDUAL_FIELDS = ("md_rgb_residual", "md_ycocg_residual",
                   "md_fallback_residual")
COST_FIELDS = ("md_rgb_cost", "md_ycocg_cost", "md_fallback_cost")
OUTPUT_FIELDS = CONTROL_FIELDS + COST_FIELDS + SAMPLE_FIELDS + RESIDUAL_FIELDS


def clamp(value, high):
    return max(0, min(high, value))


def forward(pixel):
    red, green, blue = pixel
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return (y, co + CHROMA_OFFSET, cg + CHROMA_OFFSET)


def inverse(ycocg):
    y, co, cg = ycocg
    co -= CHROMA_OFFSET
    cg -= CHROMA_OFFSET
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return (clamp(red, SAMPLE_MAX), clamp(green, SAMPLE_MAX),
            clamp(blue, SAMPLE_MAX))


def quantize(residual, step):
    if step == 0:
        return residual
    magnitude = (abs(residual) + (1 << (step - 1))) >> step
    return magnitude if residual >= 0 else -magnitude


def reconstruct(predictor, quantized, step, high):
    return clamp(predictor + quantized * (1 << step), high)


def residual_width(quantized):
    if quantized == 0:
        return 0
    width = 1
    while not (-(1 << (width - 1)) <= quantized <= (1 << (width - 1)) - 1):
        width += 1
    return width


def midpoint_rate(residuals):
    rate = 0
    for component in range(3):
        widest = max(residual_width(residuals[3 * p + component])
                     for p in range(PIXELS))
        rate += 4 + 16 * widest
    return rate


def fallback_rate(step):
    return SAMPLES * FALLBACK_BITS[step]


def cost(sad, lam, rate):
    return min(sad + lam * rate, COST_MAX)


def row_mean(pixels):
    return tuple((sum(p[c] for p in pixels) + 4) >> 3 for c in range(3))


def code_rgb(pixels, predictor, step):
    samples, residuals = [], []
    for pixel in pixels:
        for component in range(3):
            q = quantize(pixel[component] - predictor[component], step)
            residuals.append(q)
            samples.append(reconstruct(predictor[component], q, step,
                                       SAMPLE_MAX))
    return samples, residuals


def code_ycocg(pixels, predictor, step):
    prediction = forward(predictor)
    samples, residuals = [], []
    for pixel in pixels:
        source = forward(pixel)
        rebuilt = []
        for component in range(3):
            q = quantize(source[component] - prediction[component], step)
            residuals.append(q)
            rebuilt.append(reconstruct(prediction[component], q, step,
                                       YCOCG_LIMITS[component]))
        samples.extend(inverse(rebuilt))
    return samples, residuals


def sad(pixels, samples):
    source = [pixel[c] for pixel in pixels for c in range(3)]
    return sum(abs(a - b) for a, b in zip(source, samples))


class BlockResult:
    def __init__(self, pixels, predictor, step, force, fallback_step,
                 lambdas, bit_limit):
        self.rgb_samples, self.rgb_residuals = code_rgb(pixels, predictor,
                                                        step)
        self.ycocg_samples, self.ycocg_residuals = code_ycocg(
            pixels, predictor, step)
        self.fallback_samples, self.fallback_residuals = code_rgb(
            pixels, predictor, fallback_step)

        self.rgb_sad = sad(pixels, self.rgb_samples)
        self.ycocg_sad = sad(pixels, self.ycocg_samples)
        self.fallback_sad = sad(pixels, self.fallback_samples)
        self.rgb_rate = midpoint_rate(self.rgb_residuals)
        self.ycocg_rate = midpoint_rate(self.ycocg_residuals)
        self.fallback_rate = fallback_rate(fallback_step)

        self.rgb_yield = int(force or self.rgb_rate > bit_limit)
        self.ycocg_yield = int(force or self.ycocg_rate > bit_limit)
        lam = lambdas[step]
        self.rgb_cost = (COST_MAX if self.rgb_yield
                         else cost(self.rgb_sad, lam, self.rgb_rate))
        self.ycocg_cost = (COST_MAX if self.ycocg_yield
                           else cost(self.ycocg_sad, lam, self.ycocg_rate))
        self.fallback_cost = cost(self.fallback_sad,
                                  lambdas[fallback_step], self.fallback_rate)


def pack(values, bits):
    word = 0
    mask = (1 << bits) - 1
    for lane, value in enumerate(values):
        word |= (value & mask) << (bits * lane)
    return word


def unpack_pixels(word, count):
    pixels = []
    for k in range(count):
        value = (word >> (30 * k)) & ((1 << 30) - 1)
        pixels.append((value & 0x3FF, (value >> 10) & 0x3FF,
                       (value >> 20) & 0x3FF))
    return pixels


def pack_pixels(pixels):
    word = 0
    for k, (red, green, blue) in enumerate(pixels):
        word |= (red | (green << 10) | (blue << 20)) << (30 * k)
    return word


def timing(lanes):
    """Group latency, cost latency and block spacing in cycles."""
    if lanes == 6:
        return 8, 18, 8
    if lanes == 8:
        return 9, 17, 6
    raise ValueError("LANES must be 6 or 8")


class Block:
    def __init__(self, c0, slice_start):
        self.c0 = c0
        self.slice_start = slice_start
        self.beats = []
        self.dropped = False
        self.step = 0
        self.force = False
        self.predictor = None
        self.config = None
        self.result = None


class MppModel:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.groups = SAMPLES // lanes
        self.group_latency, self.cost_latency, self.spacing = timing(lanes)
        self.cycle = 0

        # configuration registers are not reset
        self.lambdas = None
        self.slice_width = None
        self.fallback_step = None
        self.bit_limit = None
        self.config_valid = False

        self.memory = [None] * 1024
        self.write_stamp = [-1] * 1024

        self.value = {name: None for name in OUTPUT_FIELDS}
        self.armed = {name: False for name in OUTPUT_FIELDS}
        self.loaded = set()
        self._clear_control()
        self.reset_seen = False

    def _clear_control(self):
        self.schedule = {}
        self.source_state = None
        self.packet_beat = None
        self.current = None
        self.rate_block = None
        self.last_start = None
        self.column = 0
        self.first_line = True
        self.predictions_undefined = False
        self.prefetch = None
        self.row_state = None
        self.write_column = 0

    def outputs(self):
        shown = {}
        for name in OUTPUT_FIELDS:
            if self.value[name] is not None:
                shown[name] = self.value[name]
            elif self.armed[name] and name not in self.loaded:
                shown[name] = HOLD
            else:
                shown[name] = None
        return shown

    def step(self, inputs):
        shown = self.outputs()
        if inputs["rst_n"]:
            self._run(inputs)
        else:
            self._reset()
        self.cycle += 1
        return shown

    # reset

    def _reset(self):
        # words from the last few cycles may still wait in the write buffer,
        # which reset clears
        now = self.cycle
        for word in range(1024):
            if self.write_stamp[word] >= now - 4:
                self.memory[word] = None
        self._clear_control()
        self.config_valid = False
        self.reset_seen = True
        for name in OUTPUT_FIELDS:
            self.value[name] = None
            self.armed[name] = False
        for name in CONTROL_FIELDS:
            self.value[name] = 0

    # one functional cycle

    def _run(self, inputs):
        if not self.reset_seen:
            return
        self.errors = 0
        self._rate_control(inputs)
        self._source(inputs)
        self._row_return(inputs)
        self._update_outputs()

    def _rate_control(self, inputs):
        block = self.rate_block
        self.rate_block = None
        if block is None:
            return
        if inputs["rc_valid"]:
            block.step = inputs["rc_step"] & 0xF
            block.force = bool(inputs["rc_force"])
        else:
            block.step = 0
            block.force = True
            self.errors |= 4

        # prefetch of the next block column
        column = self.column
        words = self.memory[2 * column:2 * column + 2]
        if None in words:
            self.prefetch = (column, None)
        else:
            self.prefetch = (column, row_mean(list(words[0]) + list(words[1])))

    def _drop(self, block):
        block.dropped = True
        self.predictions_undefined = True

    def _break_source(self):
        if self.source_state is None:
            return
        self.errors |= 1
        if self.source_state == "block":
            self._drop(self.current)
        else:
            self.config_valid = False
        self.source_state = None
        self.current = None

    def _source(self, inputs):
        if not inputs["src_valid"]:
            self._break_source()
            return
        data = inputs["src_data"]
        if inputs["src_sop"]:
            self._break_source()
            if inputs["src_cfg"]:
                self.source_state = "packet"
                self.packet_beat = data
            else:
                self._start_block(data, bool(inputs["src_slice_start"]))
            return
        if self.source_state == "block":
            if inputs["src_cfg"]:
                self._break_source()
                return
            block = self.current
            block.beats.append(data)
            if len(block.beats) == 4:
                self.source_state = None
                self.current = None
                if not block.dropped:
                    self._complete_block(block)
        elif self.source_state == "packet":
            if not inputs["src_cfg"]:
                self._break_source()
                return
            self.source_state = None
            self._configure(self.packet_beat, data)
        else:
            self.errors |= 1

    def _configure(self, beat0, beat1):
        width = (beat1 >> 72) & 0x1FFF
        if not (128 <= width <= 4096 and width % 8 == 0):
            self.errors |= 2
            self.config_valid = False
            return
        self.lambdas = ([(beat0 >> (12 * j)) & 0xFFF for j in range(10)]
                        + [(beat1 >> (12 * j)) & 0xFFF for j in range(6)])
        self.slice_width = width
        self.fallback_step = (beat1 >> 88) & 0xF
        self.bit_limit = (beat1 >> 96) & 0x3FF
        self.config_valid = True

    def _start_block(self, data, slice_start):
        now = self.cycle
        block = Block(now, slice_start)
        block.beats.append(data)
        self.source_state = "block"
        self.current = block

        # blocks without a configuration in force leave the counters alone
        if not self.config_valid:
            self.errors |= 2
            block.dropped = True
            return

        # read-side counters step for every other block, dropped ones too
        if slice_start:
            self.column = 0
            self.first_line = True
        column, first_line = self.column, self.first_line
        self.column += 1
        if self.column >= self.slice_width // 8:
            self.column = 0
            self.first_line = False

        if self.last_start is not None and now - self.last_start < self.spacing:
            self.errors |= 1
            self._drop(block)
            return

        self.last_start = now
        self.rate_block = block
        block.config = (list(self.lambdas), self.fallback_step, self.bit_limit)
        if slice_start:
            self.predictions_undefined = False

        if first_line:
            block.predictor = RGB_MIDPOINT
        elif self.predictions_undefined:
            block.predictor = None
        elif self.prefetch is not None and self.prefetch[0] == column:
            block.predictor = self.prefetch[1]
        else:
            block.predictor = None

    def _complete_block(self, block):
        pixels = []
        for beat in block.beats:
            pixels.extend(unpack_pixels(beat, 4))
        if block.predictor is not None:
            lambdas, fallback_step, bit_limit = block.config
            block.result = BlockResult(pixels, block.predictor, block.step,
                                       block.force, fallback_step, lambdas,
                                       bit_limit)
        for group in range(self.groups):
            when = block.c0 + self.group_latency + group
            self.schedule.setdefault(when, []).append(("group", block, group))
        when = block.c0 + self.cost_latency
        self.schedule.setdefault(when, []).append(("cost", block, None))

    # row return

    def _write_word(self, column, half, pixels):
        if column is None:
            self.memory = [None] * 1024
            return
        word = 2 * column + half
        self.memory[word] = tuple(pixels)
        self.write_stamp[word] = self.cycle

    def _break_row(self):
        self.errors |= 8
        self.row_state = None
        self.write_column = None

    def _row_return(self, inputs):
        if not inputs["row_valid"]:
            if self.row_state is not None:
                self._break_row()
            return
        pixels = unpack_pixels(inputs["row_data"], 2)
        if inputs["row_sop"]:
            if self.row_state is not None:
                self._break_row()
            if inputs["row_slice_start"]:
                self.write_column = 0
            self.row_state = {"column": self.write_column, "beats": [pixels]}
            return
        if self.row_state is None:
            self._break_row()
            return
        beats = self.row_state["beats"]
        beats.append(pixels)
        column = self.row_state["column"]
        if len(beats) == 2:
            self._write_word(column, 0, beats[0] + beats[1])
        elif len(beats) == 4:
            self._write_word(column, 1, beats[2] + beats[3])
            self.row_state = None
            if column is None or self.slice_width is None:
                self.write_column = None
            else:
                self.write_column = (column + 1) % (self.slice_width // 8)

    # output registers for the next cycle

    def _group_fields(self, result, group):
        first = self.lanes * group
        span = range(first, first + self.lanes)
        if result is None:
            return None
        fields = {}
        for path in ("rgb", "ycocg", "fallback"):
            samples = getattr(result, path + "_samples")
            residuals = getattr(result, path + "_residuals")
            fields["md_%s_sample" % path] = pack([samples[s] for s in span], 10)
            fields["md_%s_residual" % path] = pack(
                [residuals[s] for s in span], 12)
        return fields

    def _set(self, name, value):
        # an unknown value is unchecked where it loads and held after
        self.value[name] = value
        self.armed[name] = True
        self.loaded.add(name)

    def _update_outputs(self):
        next_cycle = self.cycle + 1
        self.loaded = set()
        self.value["md_valid"] = 0
        self.value["md_sop"] = 0
        self.value["md_cost_valid"] = 0
        for kind, block, group in self.schedule.pop(next_cycle, []):
            if kind == "group":
                self.value["md_valid"] = 1
                self.value["md_sop"] = int(group == 0)
                fields = self._group_fields(block.result, group)
                paths = ("fallback",) if block.force else (
                    "rgb", "ycocg", "fallback")
                for path in paths:
                    for suffix in ("_sample", "_residual"):
                        name = "md_" + path + suffix
                        self._set(name, None if fields is None
                                  else fields[name])
            else:
                self.value["md_cost_valid"] = 1
                result = block.result
                for path in ("rgb", "ycocg", "fallback"):
                    name = "md_%s_cost" % path
                    self._set(name, None if result is None
                              else getattr(result, path + "_cost"))
                for path in ("rgb", "ycocg"):
                    name = "md_%s_yield" % path
                    if block.force:
                        self._set(name, 1)
                    else:
                        self._set(name, None if result is None
                                  else getattr(result, path + "_yield"))
        if self.value["md_error"] is not None:
            self.value["md_error"] |= self.errors
