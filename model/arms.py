from dataclasses import dataclass, field

import numpy as np

from fixed import to_fixed, to_unsigned
from layout import default_layout, model_inertia_location, model_tree_location
from program import BANK_NUMBER, UPPER6
from reference import RealModel, inverse_dynamics, skew

GRAVITY = 9.81

# Motor inertia seen through the gear, about the joint axis
ROTOR_INERTIA = 0.1

SPACE_REGISTER = 0
SPACE_BANK = 1

REGISTER_JOINTS = 0
REGISTER_KNOTS = 1
REGISTER_STATUS = 2
REGISTER_RESERVED = 3
REGISTER_INFO = 4

TYPE_STATE = 0
TYPE_CONFIG_WRITE = 1
TYPE_CONFIG_READ = 2
TYPE_RESERVED = 3


# SPATIAL ALGEBRA

def rot_x(angle):
    c, s = np.cos(angle), np.sin(angle)
    return np.array([[1.0, 0.0, 0.0], [0.0, c, s], [0.0, -s, c]])


def rot_y(angle):
    c, s = np.cos(angle), np.sin(angle)
    return np.array([[c, 0.0, -s], [0.0, 1.0, 0.0], [s, 0.0, c]])


def spatial_inertia(mass, centre, rotational):
    cx = skew(centre)
    inertia = np.zeros((6, 6))
    inertia[:3, :3] = rotational + mass * cx @ cx.T
    inertia[:3, 3:] = mass * cx
    inertia[3:, :3] = mass * cx.T
    inertia[3:, 3:] = mass * np.eye(3)
    return inertia


# ARMS

@dataclass
class Arm:
    """Serial arm of revolute z joints; tree transform of joint j from its parent frame."""
    masses: list
    centres: list
    rotationals: list
    tree_rotations: list
    tree_offsets: list
    base_acceleration: tuple = (0.0, 0.0, 0.0, 0.0, 0.0, GRAVITY)
    inertia_overrides: dict = field(default_factory=dict)
    translation_overrides: dict = field(default_factory=dict)

    @property
    def joints(self):
        return len(self.masses)

    def inertia_fixed(self, joint):
        inertia = spatial_inertia(self.masses[joint], self.centres[joint], self.rotationals[joint])
        fixed = [[to_fixed(inertia[row][column]) for column in range(6)] for row in range(6)]
        for (override_joint, row, column), value in self.inertia_overrides.items():
            if override_joint == joint:
                fixed[row][column] = value
        return fixed

    def tree_rotation_fixed(self, joint):
        rotation = self.tree_rotations[joint]
        return [[to_fixed(rotation[row][column]) for column in range(3)] for row in range(3)]

    def tree_translation_fixed(self, joint):
        translation = -self.tree_rotations[joint] @ skew(self.tree_offsets[joint])
        fixed = [[to_fixed(translation[row][column]) for column in range(3)] for row in range(3)]
        for (override_joint, row, column), value in self.translation_overrides.items():
            if override_joint == joint:
                fixed[row][column] = value
        return fixed

    def base_acceleration_fixed(self):
        return [to_fixed(value) for value in self.base_acceleration]


def serial_arm(joints, seed=1):
    """A synthetic arm with links that get lighter and shorter toward the tip."""
    rng = np.random.default_rng(seed)
    masses = []
    centres = []
    rotationals = []
    tree_rotations = []
    tree_offsets = []
    for joint in range(joints):
        taper = 1.0 - 0.08 * joint
        length = 0.22 * taper * rng.uniform(0.9, 1.1)
        mass = 1.6 * taper * rng.uniform(0.9, 1.1)
        radius = 0.05 * taper
        centre = np.array([length * 0.5, rng.uniform(-0.01, 0.01), rng.uniform(-0.01, 0.01)])
        rotational = np.diag([
            0.5 * mass * radius ** 2,
            mass * (3 * radius ** 2 + length ** 2) / 12,
            mass * (3 * radius ** 2 + length ** 2) / 12 + ROTOR_INERTIA,
        ])
        if joint == 0:
            rotation = np.eye(3)
            offset = np.array([0.0, 0.0, 0.1])
        else:
            twist = [-np.pi / 2, np.pi / 2, 0.0][joint % 3]
            rotation = rot_y(rng.uniform(-0.2, 0.2)) @ rot_x(twist)
            offset = np.array([0.22 * (1.0 - 0.08 * (joint - 1)), 0.0, 0.0])
        masses.append(mass)
        centres.append(centre)
        rotationals.append(rotational)
        tree_rotations.append(rotation)
        tree_offsets.append(offset)
    return Arm(masses, centres, rotationals, tree_rotations, tree_offsets)


def random_states(arm, knots, seed, acceleration_range=2.0):
    """Per knot and joint (cos q, sin q, qd, tau) as Q8.15 values. The torques are those that
    give accelerations drawn from +-acceleration_range, so every knot looks like a controlled move."""
    rng = np.random.default_rng(seed)
    model = RealModel(arm)
    states = []
    for _ in range(knots):
        angles = rng.uniform(-np.pi, np.pi, arm.joints)
        rates = rng.uniform(-1.0, 1.0, arm.joints)
        knot = [(to_fixed(np.cos(angle)), to_fixed(np.sin(angle)), to_fixed(rate), 0)
                for angle, rate in zip(angles, rates)]
        targets = rng.uniform(-acceleration_range, acceleration_range, arm.joints)
        torques = inverse_dynamics(model, knot, targets)
        states.append([state[:3] + (to_fixed(torque),) for state, torque in zip(knot, torques)])
    return states


def stationary_states(arm, knots, angle=0.5):
    cos_q = to_fixed(np.cos(angle))
    sin_q = to_fixed(np.sin(angle))
    return [[(cos_q, sin_q, 0, 0) for _ in range(arm.joints)] for _ in range(knots)]


# CONFIGURATION IMAGE

def config_data(space, address, value, bank=0):
    return (space << 92) | (bank << 88) | (address << 72) | to_unsigned(value)


def register_write(register, value):
    return config_data(SPACE_REGISTER, register, value)


def bank_write(bank, word, half, value):
    return config_data(SPACE_BANK, (half << 8) | word, value, BANK_NUMBER[bank])


def config_image(arm, knots):
    """Data words of the configuration writes that load the arm and the horizon size."""
    layout = default_layout()
    data = [register_write(REGISTER_JOINTS, arm.joints - 1), register_write(REGISTER_KNOTS, knots - 1)]
    for joint in range(arm.joints):
        inertia = arm.inertia_fixed(joint)
        for index, (row, column) in enumerate(UPPER6):
            word, half = model_inertia_location(joint, index)
            data.append(bank_write("M", word, half, inertia[row][column]))
        tree = [value for row in arm.tree_rotation_fixed(joint) for value in row]
        tree += [value for row in arm.tree_translation_fixed(joint) for value in row]
        for index, value in enumerate(tree):
            word, half = model_tree_location(joint, index)
            data.append(bank_write("M", word, half, value))
    base = [("v", element, 0) for element in range(6)]
    base += [("a", element, value) for element, value in enumerate(arm.base_acceleration_fixed())]
    for name, element, value in base:
        bank, word = layout.location(name, element, 0, 0)
        for half in range(2):
            data.append(bank_write(bank, word, half, value))
    return data


def state_data(states):
    data = []
    for knot in states:
        for cos_q, sin_q, rate, torque in knot:
            data.append(to_unsigned(cos_q) | (to_unsigned(sin_q) << 24) | (to_unsigned(rate) << 48)
                        | (to_unsigned(torque) << 72))
    return data
