{"added": ["+test=frame_done +seed=12"]}
