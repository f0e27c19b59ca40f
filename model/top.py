from dataclasses import dataclass, field

from .ambiguity import Ambiguous
from .channel import ChannelInputs, ChannelModel
from .decoder import Decoder
from .estimator import EstimatorModel
from .params import CHANNELS, EST_PATH_DELAY, READBACK_DELAY, TOP_ID
from .timing import NOMINAL


@dataclass
class TopStim:
    rst_tx_n: int = 0
    fb_trigger: int = 0
    fb_valid: int = 0
    cfg_in_valid: int = 0
    cfg_out_ready: int = 1
    check_in_ready_low: int = 0
    cfg_in_data: int = 0
    fb_data: int = 0
    smp_valid: list = field(default_factory=lambda: [0] * CHANNELS)
    hop_strobe: list = field(default_factory=lambda: [0] * CHANNELS)
    hop_profile: list = field(default_factory=lambda: [0] * CHANNELS)
    smp_data: list = field(default_factory=lambda: [0] * CHANNELS)


class TopModel:
    def __init__(self, taps, stim, timing=NOMINAL, test_mode=False):
        self.taps = taps
        self.stim = stim
        self.timing = timing
        self.test_mode = test_mode
        self.channels = [ChannelModel(taps, timing) for _ in range(CHANNELS)]
        # the estimator is reset with the channels, so readback lost in a reset is never seen
        for channel in self.channels:
            channel.strict_reset = False
        self.estimator = EstimatorModel(taps, timing)
        self.decoder = Decoder(timing, [line.cfg_out_ready for line in stim])
        self.decoder.wait_bound = self.wait_bound
        self.synchronizer = [None, None]
        self.distribution = None
        self.reset_pending = None
        self.est_to_channels = {}
        self.readback = {}
        self.scratch = 0
        self.top_rsp = {}
        self.edge = -1
        self.dac = []
        self.recorded = [[] for _ in range(CHANNELS)]

    def wait_bound(self, target, address, c):
        iteration = self.estimator.iteration
        if iteration is None or not iteration["reads_left"]:
            return 0
        reads_ring = address >= 0x800 and (target == 4 or target == iteration["setting"].channel)
        return iteration["last_read"] - c + 32 if reads_ring else 0

    def run(self):
        for _ in self.stim:
            self.step()
        return self.dac, self.decoder.words()

    def step(self):
        self.edge += 1
        c = self.edge
        stim = self.stim[c]

        # reset synchronizer, distribution register and the top's own reset register, with
        # test_mode taking the pin around the synchronizer
        if not stim.rst_tx_n:
            self.synchronizer = [0, 0]
        reset_port = self.distribution
        in_reset = self.reset_pending
        self.reset_pending = None if reset_port is None else (0 if reset_port else 1)
        in_reset = 1 if in_reset is None else in_reset
        self.distribution = stim.rst_tx_n if self.test_mode else self.synchronizer[1]
        if stim.rst_tx_n:
            self.synchronizer = [1, self.synchronizer[0]]
        was_in_reset = getattr(self, "was_in_reset", 1)
        self.was_in_reset = in_reset
        if in_reset:
            self.decoder.reset(c)
            self.top_rsp.clear()
            self.scratch = 0
            self.est_to_channels.clear()
            self.readback.clear()

        # register bus request arriving at its target
        request = self.decoder.request_at(c)
        target = request[0] if request else None
        body = request[1:] if request else None

        # estimator
        response, driven = self.estimator.step(reset_port, body if target == 4 else None,
                                               stim.fb_valid, stim.fb_data, stim.fb_trigger,
                                               self.readback.pop(c, None))
        if driven:
            self.est_to_channels[c + EST_PATH_DELAY] = driven
        responses = [response] if response is not None else []

        # channels
        est = self.est_to_channels.pop(c, {})
        dac = []
        for k, channel in enumerate(self.channels):
            inputs = ChannelInputs(rst_n=reset_port, smp_valid=stim.smp_valid[k],
                                   smp_data=stim.smp_data[k], hop_strobe=stim.hop_strobe[k],
                                   hop_profile=stim.hop_profile[k],
                                   est_arm=est.get("est_arm", 0), est_trigger=est.get("est_trigger", 0))
            if est.get("est_valid") and est["est_channel"] == k:
                inputs.est_valid = 1
                inputs.est_op = est["est_op"]
                inputs.est_addr = est["est_addr"]
                inputs.est_data = est.get("est_data", 0)
            if target == k:
                inputs.reg_valid = 1
                inputs.reg_write, inputs.reg_addr, inputs.reg_wdata = body
            self.recorded[k].append(inputs)
            outputs = channel.step(inputs)
            dac.append(outputs.dac)
            if outputs.rsp is not None:
                responses.append(outputs.rsp)
            if outputs.rb is not None:
                edge = c - 1 + READBACK_DELAY
                if edge in self.readback:
                    raise Ambiguous(f"two channels answer the estimator at edge {c}")
                self.readback[edge] = outputs.rb
        self.dac.append(dac)

        # top registers
        if c in self.top_rsp:
            responses.append(self.top_rsp.pop(c))
        if target == 5 and not in_reset:
            write, address, data = body
            if write:
                if address == 0x001:
                    self.scratch = data
            else:
                value = {0x000: TOP_ID, 0x001: self.scratch}.get(address, 0)
                self.top_rsp[c + 3] = value
        if target is not None and target > 5:
            raise RuntimeError("request to an invalid target")

        # decoder
        if len(responses) > 1:
            raise Ambiguous(f"two register responses at edge {c}")
        if responses:
            self.decoder.response(c, responses[0])
        if stim.check_in_ready_low:
            self.decoder.check_ready_low(c, in_reset, was_in_reset)
        if stim.cfg_in_valid:
            self.decoder.accept(c, stim.cfg_in_data, in_reset)
