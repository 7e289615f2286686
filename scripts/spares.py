# ==========================================================================
# spares.py -- recognise the unused spare cells of a level
# ==========================================================================

import re

# spare_c03_r1_nand2x1_7: cluster spare_c03_r1, whose TIELO drives the net
# spare_c03_r1_tielo. A spare is unused while every input it has is on that
# net; one that a metal-only change has wired is counted as ordinary logic.
SPARE_NAME = re.compile(r"^(spare_c\d+_r\d+)_([a-z0-9]+)_\d+$")
TIE_KINDS = ("tielox1", "tiehix1")


def cluster_of(name):
    """Cluster of a spare's instance name (without hierarchy), or None."""
    match = SPARE_NAME.match(name.rsplit("/", 1)[-1])
    return match.group(1) if match else None


def kind_of(name):
    match = SPARE_NAME.match(name.rsplit("/", 1)[-1])
    return match.group(2) if match else None


def unused(name, input_nets, output_nets):
    """input_nets and output_nets: net names (None for an open pin)."""
    cluster = cluster_of(name)
    if cluster is None:
        return False
    tie = f"{cluster}_tielo"
    base = tie.rsplit("/", 1)[-1]
    if kind_of(name) == "tielox1":
        return all(net is None or net.rsplit("/", 1)[-1] == base for net in output_nets)
    if kind_of(name) == "tiehix1":
        return all(net is None for net in output_nets)
    inputs_tied = all(net is not None and net.rsplit("/", 1)[-1] == base for net in input_nets)
    outputs_open = all(net is None for net in output_nets)
    return inputs_tied and outputs_open


def unused_in_database(inst):
    """The same test on an OpenROAD database instance."""
    inputs, outputs = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        name = net.getName() if net is not None else None
        if iterm.isOutputSignal():
            outputs.append(name)
        elif iterm.isInputSignal():
            inputs.append(name)
    return unused(inst.getName(), inputs, outputs)
