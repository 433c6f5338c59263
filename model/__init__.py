# Snowfinch DPD reference model

from .core import (ARM, DISARM, START, STOP, Access, Answer, Core, Edge,
                   IDLE_CODES)
from .port import RegisterPort
from .volterra import (DEFAULT_TERMS, Kernel, Term, codes_word, levels,
                       make_kernel, round_code, row_codes, row_from_levels)
