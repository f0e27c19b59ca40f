from dataclasses import dataclass, replace


# Internal choices that the specification leaves to the design. A case is written only if
# its expected values agree for every variant below, so each choice takes its extremes.
@dataclass(frozen=True)
class Timing:
    ring_write_delay: int = 8
    feedback_write_delay: int = 2
    register_read_offset: int = 0
    active_visibility: int = 0
    decoder_turnaround: int = 6
    status_latency: int = 2
    estimator_coefficient_start: int = 2
    estimator_ring_gap: int = 0
    estimator_write_order: str = "up"


NOMINAL = Timing()

VARIANTS = (
    NOMINAL,
    Timing(feedback_write_delay=1, register_read_offset=-1,
           active_visibility=12, decoder_turnaround=24, status_latency=8,
           estimator_coefficient_start=1, estimator_ring_gap=10, estimator_write_order="down"),
    Timing(feedback_write_delay=6, register_read_offset=1,
           active_visibility=6, decoder_turnaround=3, status_latency=1,
           estimator_coefficient_start=6, estimator_ring_gap=4, estimator_write_order="up"),
)


# the ring write delay that cases depending on it are generated for
proposed = {"ring_write_delay": NOMINAL.ring_write_delay}


def with_proposed_ring_delay(timing):
    return replace(timing, ring_write_delay=proposed["ring_write_delay"])
