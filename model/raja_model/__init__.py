from .chip import OP_READ, OP_WAIT_FILL, OP_WRITE, Chip
from .crc import crc32, link_crc, uplink_crc
from .ingress import ScenarioError
from .link import encode_packet
