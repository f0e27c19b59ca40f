from .ambiguity import Ambiguous
from .caseio import (channel_expect_line, channel_stim_line, top_expect_line,
                     top_stim_line)
from .channel import ChannelModel
from .timing import VARIANTS, with_proposed_ring_delay
from .top import TopModel


def variants(fixed_ring_delay=False):
    if fixed_ring_delay:
        return [with_proposed_ring_delay(v) for v in VARIANTS]
    return list(VARIANTS)


def run_top(taps, lines, fixed_ring_delay=False, test_mode=False):
    results = []
    models = []
    for timing in variants(fixed_ring_delay):
        model = TopModel(taps, lines, timing, test_mode)
        try:
            results.append(model.run())
        except Ambiguous as error:
            raise Ambiguous(f"{error} (timing variant {timing})") from None
        models.append(model)
    nominal_dac, nominal_words = results[0]
    for (dac, words), timing in zip(results[1:], variants(fixed_ring_delay)[1:]):
        if words != nominal_words:
            for k, (a, b) in enumerate(zip(nominal_words, words)):
                if a != b:
                    raise Ambiguous(f"cfg_out word {k} depends on timing: {a:#x} / {b:#x} ({timing})")
            raise Ambiguous(f"cfg_out word count depends on timing ({timing})")
        for c, (first, other) in enumerate(zip(nominal_dac, dac)):
            for k in range(4):
                if first[k] is not None and other[k] is not None and first[k] != other[k]:
                    raise Ambiguous(f"dac{k} at edge {c} depends on timing ({timing})")
    merged = []
    for c in range(len(lines)):
        row = list(nominal_dac[c])
        for dac, _ in results[1:]:
            row = [None if other is None else value for value, other in zip(row, dac[c])]
        merged.append(row)
    stim = [top_stim_line(line) for line in lines]
    expect = [top_expect_line(row) for row in merged]
    responses = ["%08x" % word for word in nominal_words]
    return stim, expect, responses, models[0], merged


def run_channel(taps, lines, fixed_ring_delay=False):
    traces = []
    for timing in variants(fixed_ring_delay):
        model = ChannelModel(taps, timing)
        trace = []
        try:
            for inputs in lines:
                trace.append(model.step(inputs))
        except Ambiguous as error:
            raise Ambiguous(f"{error} (timing variant {timing})") from None
        if model.rsp_out or model.rb_out:
            raise Ambiguous("responses still in flight at the end of the case")
        traces.append(trace)

    expect = []
    for c in range(len(lines)):
        outputs = [trace[c] for trace in traces]
        dac = outputs[0].dac
        if any(o.dac is None for o in outputs):
            dac = None
        elif any(o.dac != dac for o in outputs):
            raise Ambiguous(f"dac at edge {c} depends on timing")
        if any(o.rb != outputs[0].rb for o in outputs):
            raise Ambiguous(f"readback at edge {c} depends on timing")
        expect.append(channel_expect_line(dac, outputs[0].rb, outputs[0].settled))

    sequences = [[(c, o.rsp) for c, o in enumerate(trace) if o.rsp is not None] for trace in traces]
    if len({len(sequence) for sequence in sequences}) != 1:
        raise Ambiguous("number of register responses depends on timing")
    responses = []
    for k, items in enumerate(zip(*sequences)):
        values = {value for _, value in items}
        if len(values) != 1:
            raise Ambiguous(f"register response {k} depends on timing: {sorted(values)}")
        edges = [edge for edge, _ in items]
        responses.append("%04x%04x%08x" % (min(edges), max(edges), items[0][1]))
    stim = [channel_stim_line(inputs) for inputs in lines]
    return stim, expect, responses, traces[0]
