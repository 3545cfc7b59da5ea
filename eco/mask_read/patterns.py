#!/usr/bin/env python3
import json
import sys

# Partial states that random patterns seldom reach: a configuration flit
# with opcode 6 at the rx head, and a marked entry at the head of the
# response queue. Every other state stays random.
DECODER = "u_config_decoder."


def patterns():
    result = []
    for _ in range(48):
        state = {f"state:{DECODER}u_rx_buffer.out_data[{bit}]$_DFFE_PP_": 1 for bit in range(112, 128)}
        for bit, value in zip(range(108, 112), (0, 1, 1, 0)):
            state[f"state:{DECODER}u_rx_buffer.out_data[{bit}]$_DFFE_PP_"] = value
        state[f"state:{DECODER}u_rx_buffer.out_valid$_SDFF_PP0_"] = 1
        state[f"state:{DECODER}u_rx_buffer.head_valid$_SDFFE_PP0P_"] = 1
        result.append(state)
    for _ in range(48):
        state = {f"state:{DECODER}u_response_queue.head_valid$_SDFF_PP0_": 1}
        for entry in range(4):
            state[f"state:{DECODER}u_response_queue.storage[{entry}][7]$_DFFE_PP_"] = 1
        result.append(state)
    return result


if __name__ == "__main__":
    with open(sys.argv[1], "w") as handle:
        json.dump(patterns(), handle, indent=0)
