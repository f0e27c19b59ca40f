from .channel import ChannelInputs


class ChannelScenario:
    def __init__(self, cycles):
        self.lines = [ChannelInputs(rst_n=1) for _ in range(cycles)]

    def __len__(self):
        return len(self.lines)

    def reset(self, start, length):
        for c in range(start, start + length):
            self.lines[c].rst_n = 0
        return start + length + 1

    def samples(self, start, stop, source, valid=1):
        for c in range(start, min(stop, len(self.lines))):
            self.lines[c].smp_valid = valid
            self.lines[c].smp_data = source(c) if valid else 0

    def hop(self, edge, profile):
        self.lines[edge].hop_strobe = 1
        self.lines[edge].hop_profile = profile

    def request(self, edge, write, address, data=0):
        line = self.lines[edge]
        if line.reg_valid:
            raise ValueError(f"two register requests at {edge}")
        line.reg_valid = 1
        line.reg_write = write
        line.reg_addr = address
        line.reg_wdata = data & 0xFFFF_FFFF
        return edge + 1

    def write(self, edge, address, values):
        for value in values:
            edge = self.request(edge, 1, address, value)
            address += 1
        return edge

    def read(self, edge, address, count=1, spacing=4):
        for k in range(count):
            self.request(edge, 0, address + k)
            edge += spacing
        return edge

    def estimator(self, edge, op, address, data=0):
        line = self.lines[edge]
        if line.est_valid:
            raise ValueError(f"two estimator requests at {edge}")
        line.est_valid = 1
        line.est_op = op
        line.est_addr = address
        line.est_data = data & 0xFFF
        return edge + 1

    def arm(self, edge):
        self.lines[edge].est_arm = 1

    def trigger(self, edge):
        self.lines[edge].est_trigger = 1
