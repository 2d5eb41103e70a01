# ----------------------------------------------------------------------------
# __init__.py
# Bit-exact reference model of Caerleon-ROC
# ----------------------------------------------------------------------------

from .arith import pack_iq, sat16, unpack_iq, wrap
from .code import CODE_LENGTH, G2_TAPS, ca_chips, ca_code, replica_table
from .core import (CoefStore, SampleBroadcast, coef_register_writes,
                   epoch_len_register, epoch_of, ring_entry, sram_location)
from .front import CicFilter, capture, cic
from .slot import (COS, DIRECT_LAGS_DEFAULT, SIN, CarrierNco, Discard,
                   Polynomial, SlotConfig, SlotRun, expected_records,
                   header_fields, header_word, mix, record_length)
