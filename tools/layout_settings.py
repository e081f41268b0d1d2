# Layout tool settings in a floorplan log

import re

SETTINGS_LINE = re.compile(r"^layout-settings: (.*)$", re.M)
CURES = re.compile(r"(?:^|\s)-noise_cures\s+([01])(?:\s|$)")


# The cures of nets into and over blocks as the floorplan hook left them: "on", "off", or None where the
# log holds no settings line or the line does not name the cures
def cures_setting(log_text):
    line = SETTINGS_LINE.search(log_text)
    if not line:
        return None
    value = CURES.search(line.group(1))
    if not value:
        return None
    return "on" if value.group(1) == "1" else "off"

