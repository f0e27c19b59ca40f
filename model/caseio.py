import shlex


def top_stim_line(line):
    text = "%x%x%08x%016x" % (
        line.rst_tx_n << 3 | line.fb_trigger << 2 | line.fb_valid << 1 | line.cfg_in_valid,
        line.cfg_out_ready << 3 | line.check_in_ready_low << 2,
        line.cfg_in_data, line.fb_data)
    for k in range(3, -1, -1):
        text += "%x%032x" % (line.smp_valid[k] << 3 | line.hop_strobe[k] << 2 | line.hop_profile[k],
                             line.smp_data[k])
    return text


def top_expect_line(dac):
    if any(value is None for value in dac):
        return "0" + "0" * 64
    return "8" + "".join("%016x" % dac[k] for k in range(3, -1, -1))


def channel_stim_line(inputs):
    return "%x%x%x%04x%08x%03x%03x%032x" % (
        inputs.rst_n << 3 | inputs.smp_valid << 2 | inputs.hop_strobe << 1 | inputs.reg_valid,
        inputs.reg_write << 3 | inputs.est_valid << 2 | inputs.est_arm << 1 | inputs.est_trigger,
        inputs.hop_profile << 2 | inputs.est_op,
        inputs.reg_addr, inputs.reg_wdata, inputs.est_addr, inputs.est_data, inputs.smp_data)


def channel_expect_line(dac, rb, check_rb=True):
    check_dac = dac is not None
    valid = rb is not None
    return "%x%016x%016x" % (check_dac << 3 | check_rb << 2 | valid,
                             dac if check_dac else 0, rb if valid else 0)


COMMAND = ["python3", "-m", "model.generate"]


def command_line():
    return " ".join(shlex.quote(arg) for arg in COMMAND)


def write_case(directory, name, stim, expect, responses, info):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / f"{name}.stim.hex").write_text("\n".join(stim) + "\n")
    (directory / f"{name}.expect.hex").write_text("\n".join(expect) + "\n")
    (directory / f"{name}.resp.hex").write_text("".join(line + "\n" for line in responses))
    lines = [f"generated: {command_line()}", f"cycles: {len(stim)}", f"responses: {len(responses)}"]
    lines += [f"{key}: {value}" for key, value in info.items()]
    (directory / f"{name}.info").write_text("\n".join(lines) + "\n")
